Memory-test start during a core reset, layout C50
=================================================

Release 1.7 mends one fault of the RTL at the memory-test start, the same
pattern that release 1.6 removed from the ingress and egress
(`port_fixes`_). The fix is in the top level, so the tile keeps its layout
T19 and the cluster is laid out again as C50 with C49's scripts. This
record gives the cause and fix, the test that fails without it, and C50
against C49.

.. _port_fixes: port_fixes.rst

The fault
---------

``mbist_start`` went to ``cgra_mbist`` as it came, and ``cgra_mbist`` sees
the reset only through the synchroniser and the top register, three edges
after ``rst_n`` falls. A start sampled at the first edge of a reset (E1)
set the pending request at E2. With the ingress closed, because a stalled
egress had frozen the array or a swap was waiting for its drain, the
library counted as idle and the test launched at E3. At E4, as the
synchronised reset arrived, its first operation wrote zeros to row 0 of
both SRAMs, which holds slices 0 and 1 of PE column 0 of library set 0.
``mbist_done`` stayed low and no flag was set, and a later load of set 0
configured column 0 from the zeroed words. With the ingress open, the
library is not idle at E3 and the reset arrives first, so only a closed
ingress showed it.

``cgra_mbist`` now sees ``mbist_start & rst_n`` (commit ``9d82220``), so a
start sampled while ``rst_n`` is low starts nothing. The other inputs of
the ``clk`` domain already act only through handshakes gated by
``rst_n``. The NoC has no handshake, and its synchronous reset is
registered once in each tile as the Interface document states, so it was
left as it is.

The new path from ``rst_n`` into the start register is bounded by the
SDC's existing maximum delay of one core period with no hold check, whose
comment now names it (commit ``264f9a7``). Sign-off's ``crossings`` check
found one new crossing from ``rst_n`` into ``u_mbist``, and the cluster's
configuration lists it as scheme ``other`` with its reason, beside the
ingress and egress entry. Sign-off prints both as listed and not
verified. A fall of ``rst_n`` close to an edge can take or drop the start
sampled at that edge, and a start taken there is cut by the reset, which
the Interface document allows. That window is argued, not simulated.

Test
----

The bench's ``resets`` run ends with three starts sampled at the first
edge of an 8-cycle reset, after base's words are written to set 0: with
the array frozen (set 1, in which only column 0 computes, takes one-beat
packets with ``m_axis_tready`` low until ``s_axis_tready`` falls), with a
swap to the active slot waiting for its drain, and with the ingress open.
``base`` then loads set 0 and must give its 96 sums, and ``mbist_done``
must stay low. On the RTL before ``9d82220`` (simulator, commit
``a115725``'s bench, seed 1)::

   ERROR ... set 0 lost its words across the memory test start at edge 5000, sampled while rst_n was low with the ingress frozen
   ERROR ... set 0 lost its words across the memory test start at edge 9215, sampled while rst_n was low with the ingress closed by a swap
   BENCH FAIL: test resets, 6 errors

Seeds 2 to 7 fail the same way. The open case passes on both RTLs and
stays as a guard. With the fix all 12 runs pass, also with
``TILE_NOC_PINS``, and the ``resets`` run grows from 6.15 to 6.99 us of
simulated time. Only a start at E1 is simulated, at one ``rst_n`` phase a
seed. Starts at later edges of the reset, a pin held high through it, and
an ingress closed by a running load or a held library write were not
simulated. In the last two the library is not idle, so the old RTL would
not have launched a test there either.

Layout
------

The fix was applied by a new layout run of the cluster rather than as a
metal-only change on the spares. The tile's RTL did not change, and its
final DEF, built from this commit, is byte for byte T19's (md5
``0f64ccba``). The cluster, rebuilt from the RTL with C49's scripts, is
C50 (DEF md5 ``f35b42b7``). No earlier ECO script or metal change exists
that C50 leaves behind: the clock ECO stage is part of the flow and ran on
C50 as on C49, and the spares are still unused.

The new placement moved several figures. The table gives every figure
that the README states, from the own checks on the final layouts, with
those that got worse marked.

============================================ ================= ========================
Figure (own checks on the final layouts)     C49 (release 1.6) C50
============================================ ================= ========================
Top-port hold buffers (target below 835)     833               852 (worse, missed)
NoC-port hold buffers                        1,533             1,527
Hold buffers at the top, all classes         2,733             2,757 (worse)
Hold buffers over the cluster                7,429             7,453 (worse)
Flat skew at SS / FF                         56.7 / 38.5 ps    64.1 (worse) / 27.7 ps
Flat insertion at SS / FF                    535.7 / 322.4 ps  532.2 / 311.1 ps
Flat setup at SS, hold at FF                 +51.7 / +12.7 ps  +51.7 / +13.2 ps
Flat ``noc_clk`` group at SS, worst path     +80.2 ps          +57.3 ps (worse)
Flat setup at SS from ``noc_in``             +99.9 ps          +96.3 ps (worse)
Neighbouring tile pins at FF, credited       20.7 ps (missed)  18.6 ps (met)
Same for ``noc_clk``                         23.5 ps           21.0 ps
Full-load standard-cell power                38.06 mW          38.07 mW (worse)
Idle and half-idle shares                    6.1%, 54.9%       6.3% (worse), 54.9%
Leakage share, gating and SLVT shares        2.93%, 99.11%,    2.93%, 99.11%, 3.5%
                                             3.5%
Worst spare reach at the top                 18.17 um          18.44 um (worse)
Top area and utilization (flow report)       48,378 um2, 66.8% 48,373 um2, 66.8%
============================================ ================= ========================

The worst path of the ``noc_clk`` group in both layouts runs from
``noc_rst_n`` to the reset register of tile r1_c0, the farthest from the
north edge, through a chain of seven repair buffers. It lost 23 ps with the
new placement and still meets its budget. The ``noc_in`` figure comes from
a one-off query in the flat session (``report_checks -from`` the
``noc_in`` ports). The top-port buffers rose by 19, all on the
``s_axis_tdata`` bits (793 against 768), which need about six each as the
target's row in ``signoff/pending`` explains, and the release 1.4 target
that C49 met is missed again. The column figure of the tile pins fell
below 20 ps, with tile column 0 now the widest, so that target is met.
None of these changes was aimed at: C50 differs from C49 only by the
top's placement and routing that the RTL change set off.

Sign-off
--------

The tile's ``--record`` run ran at four jobs in the project's build from
commit ``a115725``, from 21:28 to 21:54 UTC, and the cluster's from
commit ``2ffbb10`` (documents only since ``a115725``), from 22:12 to
22:46::

   SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgra_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first cluster run, started at 21:30 beside the tile's, failed ``levels``
(``cgra_tile: no run of its own has judged this GDS``), because the tile's
run had emptied its folder and not yet passed when the cluster's check
read it. Its power figure then left the eight tiles out (11.92 against
44.62 mW). Its other checks passed, and its default DRC draw counts below,
since it drew C50's GDS. The second run, started once the tile's had
passed, is the record.

========================================= ================ ================
Figure (sign-off)                         C49              C50
========================================= ================ ================
Setup at SS, tile and top                 +59.3, +93.0 ps  +59.3, +60.0 ps
Hold at FF, tile and top                  +8.2, +10.5 ps   +8.2, +10.4 ps
Mutants, all and control, tile            26, 18           26, 18
Mutants, all and control, cluster         29, 19           29, 19
Timed endpoints, top                      16,572           16,572
Endpoints under an exception, top         220              224
Static drop at the top, VSS / VDD         1.20% / 1.05%    1.20% / 1.06%
Power on ``peak``, cluster                44.59 mW         44.62 mW
========================================= ================ ================

The top's worst setup path at SS runs from ``noc_rst_n`` to tile r1_c0's
reset pin, as in the flat view. Its worst hold at FF runs from
``noc_in[110]`` into tile r0_c0. The mutant draws kept their survivors
(tile 3, 8, 25, 27, 101 and 104, cluster 13 and 107). The endpoints under
an exception rose by four with the new path from ``rst_n`` into the
memory test's start. Which four was not listed. Sign-off's ``rtl`` check on the
tile left 18 of its 12,559 compare points to random cycles, and the
project's proof of the final tile netlist (``make check-equiv-final``)
passed. The own checks ran on the same build beside and after the runs,
and every one passed. The seven ``FAIL`` lines among them come from the
fault cases of the hold classes and the spare check, as they must.

DRC draws
---------

C50's windows are counted from the start, since the layout is new. With
the default draws of the ``--record`` and release runs and 49 seeded draws
(301 to 322, 324 to 328, 332, 333, 335 to 339, 341, 342, 344 to 347, 349
to 351, 354, 362, 363, 365, 367 and 401), sign-off's drc check drew all
760 windows, every draw with no marker outside the stock classes::

   cgra_cluster: die 393.930 x 187.110 um, 40 x 19 windows, 760 of 760 drawn (100.0%)
   PASS cgra_cluster: every clip placed on one window

``runs/drc_draws.rst`` gives the draws, and
``runs/drc_windows_cgra_cluster_C50.txt`` lists the windows. The draws
that ran beside the ``--record`` and release runs, up to 02:00 UTC on 26
December, reached 721 windows, and the 25 kept draws from 02:43 UTC the
other 39, so the target of 760 is met and ``targets:drc-windows:cluster``
left ``signoff/pending``.
