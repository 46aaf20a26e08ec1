RTL fixes at the ports, layouts T19 and C49
==========================================

Release 1.6 mends two faults of the RTL that the cluster's ports showed, on
the layouts of release 1.5 with nothing else changed. Both fixes are in the
top level, so the tile keeps its layout T19 and the cluster is laid out
again as C49. This record gives the cause and fix of each fault, the tests
that fail without them, and the new layout against C48.

The faults
----------

A source holds a refused AXI4-Stream beat valid until it is taken.
``s_axis_tready`` was gated by ``rst_n`` itself, but the ingress acted on
``s_axis_tvalid`` and its own ready, and saw the reset only through the
synchroniser and the top register, three edges after ``rst_n`` fell. A
library write beat held over those edges was written at each of them, to
the next three rows. With the beat for row 12s+10 held, row 12s+12 of the
next set took it, and a later load of that set configured PE column 0 from
the wrong words, with no flag. The egress had the same pattern: it popped
its head while ``m_axis_tvalid`` was gated, which lost only sums that the
reset drops anyway. Both units now see their handshake gated by ``rst_n``
as the port is (commit ``d67a850``), so they act only on transfers their
ports show.

``mbist_done`` and ``mbist_fail`` were cleared only when the test launched,
and the launch waits for an idle library. After a new start a controller
read the old result for three edges, or until a load that goes first had
made its last library read (thousands of cycles when the egress stalls
meanwhile). A start now clears both at the next edge. While reading the
clear we found that a restart launched at the last operation of the
running test let that test's last compare and end set ``mbist_fail`` and
``mbist_done`` after the relaunch, so those two registers now drop the
operation that a launch cuts.

The new paths from ``rst_n`` into the ingress and egress registers are
bounded by the SDC's existing maximum delay of one core period with no hold
check, whose reason now names them. Sign-off's ``crossings`` check found 52
crossings from ``rst_n`` into the two units, and the cluster's configuration
lists them as a crossing of scheme ``other`` with its reason, ahead of the
synchroniser entry. Sign-off prints it as listed and not verified.

Tests
-----

The bench's ``resets`` run ends with four library writes cut by ``rst_n``
while the beat for row 70 waits on the bus, held by the source for one to
four edges into an 8-cycle reset. ``base`` then loads set 6 and must give its
96 sums. The ``bist`` run now checks, after every rising ``mbist_start``,
that both outputs are low after the second edge and that ``mbist_done``
stays low until the new test ends. It adds tests on an idle library,
restarts one to five edges before the end, a start beside a running load
and one beside a load frozen by a stalled egress. On the RTL before
``d67a850`` (simulator, commit ``b744b4e``'s bench)::

   ERROR ... case base after a library write cut by rst_n, beat held 3 edges: 96 sums missing at the end
   ERROR ... case base after a library write cut by rst_n, beat held 4 edges: 96 sums missing at the end
   BENCH FAIL: test resets, 4 errors
   ERROR ... case memory test starts: mbist_done 1, mbist_fail 00 after the second edge of a memory test start
   BENCH FAIL: test bist, 13 errors

With the fix all 12 runs pass in the simulator and sign-off's ``bench``
check passes its 16 items in Verilator. The first version of the restart
test required ``s_axis_tready`` low through a restart. At a restart sampled
at the test's last operation the ingress opens for one cycle, as it may for
any start at the two edges after it (Interface document, Memory BIST), so
the check now counts from the third edge after each start, as for every
other start, and the Interface document says so.

Layout
------

The fix was applied by a new layout run of both levels rather than as a
metal-only change on the spares. The tile's RTL did not change, and its
final DEF, built from this commit, equals byte for byte the one built from
commit ``817454e`` (release 1.5) in a clone of its own, so the tile is
still T19. The cluster, rebuilt from the RTL with the same scripts, is C49.
No earlier ECO script or metal change exists that the new layout leaves
behind: the clock ECO stage is part of the flow and ran on C49 as on C48,
and the spares are still unused.

======================================== ================= =================
Figure (own checks on the final layouts) C48 (release 1.5) C49
======================================== ================= =================
Top-port hold buffers                    1,061             833
NoC-port hold buffers                    1,522             1,533
Hold buffers at the top, all classes     2,833             2,733
Hold buffers over the cluster            7,529             7,429
Flat skew at SS / FF                     65.3 / 23.7 ps    56.7 / 38.5 ps
Flat insertion at SS / FF                533.8 / 307.8 ps  535.7 / 322.4 ps
Flat setup at SS, hold at FF             +51.7 / +13.2 ps  +51.7 / +12.7 ps
Flat setup at SS from ``noc_in``         +103.0 ps         +99.9 ps
Neighbouring tile pins at FF, credited   20.6 ps           20.7 ps
Full-load standard-cell power            38.08 mW          38.06 mW
Idle and half-idle shares                6.2%, 54.9%       6.1%, 54.9%
Gating and SLVT shares                   99.18%, 3.5%      99.11%, 3.5%
Worst spare reach at the top             17.25 um          18.17 um
Top area and utilization (flow report)   48,425 um2, 66.8% 48,378 um2, 66.8%
======================================== ================= =================

The top-port buffers fell below C22's 835, which meets the release 1.4
target that C43 and C48 missed. C49 differs from C48 only by the top's
placement and routing that the RTL change set off, and the cause of the
fall was not traced. The flat skew at FF rose to 38.5 ps, from the
clock pin of ``u_library.u_sram0`` (322.4 ps against 283.8 ps at the
earliest tile register), well inside the 100 ps limit. The worst flat path of the
``noc_clk`` group in C49 is the one from ``noc_rst_n`` into tile r0_c0's
reset register (+80.2 ps). The ``noc_in`` figure comes from a one-off query
in the same flat session (``report_checks -from`` the ``noc_in`` ports).
The neighbouring-pin figure stays 0.7 ps over its target, and the
north-west branch of the tile tree is again the late one. No change aimed
at it was run.

Sign-off
--------

Both ``--record`` runs ran at four jobs in the project's build, one after
the other, from commit ``b744b4e`` with this record's files not yet
committed: the tile's from 17:47 to 18:17 UTC and the cluster's from 18:17
to 18:57::

   SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgra_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================================= ================ ================
Figure (sign-off)                         C48              C49
========================================= ================ ================
Setup at SS, tile and top                 +59.3, +108.6 ps +59.3, +93.0 ps
Hold at FF, tile and top                  +8.2, +10.5 ps   +8.2, +10.5 ps
Mutants, all and control, tile            26, 18           26, 18
Mutants, all and control, cluster         29, 19           29, 19
Timed endpoints, top                      16,578           16,572
Endpoints under an exception, top         12               220
Static drop at the top, VSS / VDD         1.21% / 1.05%    1.20% / 1.05%
========================================= ================ ================

The mutant draws kept their survivors (tile 3, 8, 25, 27, 101 and 104,
cluster 13 and 107), whose verdicts are in the testbench's notes. The
endpoints under an exception rose by the ingress and egress registers that
the ``rst_n`` bound now reaches. Sign-off's ``rtl`` check on the tile left
18 of its 12,559 compare points to random cycles, and the project's proof
of the final tile netlist (``make check-equiv-final``) passed. The own
checks ran on the same build beside and after the runs, and every one
passed; the seven ``FAIL`` lines among them come from the fault cases of
the hold classes and the spare check, as they must.

DRC draws
---------

C49's windows are counted again from the start, since the layout is new.
Sign-off's drc check ran with seeds 301 to 318 on C49, two threads each,
three to five at a time, from 15:36 to 20:10 UTC. From seed 306 on, each draw was
started, and stopped by its process group once its 152 clips were written,
unless the clips held at least five windows that no earlier draw had;
only the kept draws ran their deck and count. Every draw passed, with no
marker outside the stock classes (265,560 to 280,719 markers in those
classes), and with the default draws of the ``--record`` and release runs
they reached 660 of the 760 windows::

   cgra_cluster: die 393.930 x 187.110 um, 40 x 19 windows, 660 of 760 drawn (86.8%)
   PASS cgra_cluster: every clip placed on one window

``runs/drc_windows_cgra_cluster_C49.txt`` lists them. The 100 windows not
drawn were not checked on C49, so the target of 760 is missed again, and
``targets:drc-windows:cluster`` stays in ``signoff/pending``. A kept draw
of seed 319 was still running when the record was written and is not
counted.
