Flow and sign-off timing correlation
====================================

On C13, sign-off read hold at FF on the port path ``s_axis_tlast`` to
``u_ingress.beat_last_q$_DFFE_PP_/D`` at -0.03 ps, where the flow's ECO had
repaired it to +10 ps. C14 went out with 6 ps more hold uncertainty on the
core clock during the ECO's repair. We compared the flow's timing with
sign-off's on the release build (T9 and C14), rebuilt C13 from it by
dropping the extra uncertainty, and traced the difference path by path. The
timer of the router was run on the final databases with each side's
parasitics and constraints in turn, and sign-off's ``slack`` check was run
on the rebuilt C13 and on a trial of the fix.

Figures
-------

Worst slack in ps. "Flow" is the final stage's own report
(``reports/summary.txt``), the worst over both clocks. The flow times no
typical corner. The difference is sign-off minus flow, so a negative value
means that the flow was optimistic.

Cluster, C14:

=========== ============ ============ ====== ============ ============ ======
Mode and    Setup, flow  Setup,       Diff.  Hold, flow   Hold,        Diff.
corner                   sign-off                         sign-off
=========== ============ ============ ====== ============ ============ ======
func SS     30.8         31.5         +0.7   55.7         43.9         -11.8
func TT                  163.6                            19.4
func FF     214.9        227.6        +12.7  11.0         6.3          -4.7
shift SS    5,373.1      5,392.1      +19.0  55.7         43.9         -11.8
shift TT                 5,579.4                          19.4
shift FF    5,667.2      5,681.0      +13.8  11.0         6.3          -4.7
=========== ============ ============ ====== ============ ============ ======

Tile, T9:

=========== ============ ============ ====== ============ ============ ======
Mode and    Setup, flow  Setup,       Diff.  Hold, flow   Hold,        Diff.
corner                   sign-off                         sign-off
=========== ============ ============ ====== ============ ============ ======
func SS     43.3         56.7         +13.4  37.7         35.4         -2.3
func TT                  176.6                            19.1
func FF     210.9        215.6        +4.7   7.6          6.9          -0.7
shift SS    3,136.7      3,182.7      +46.0  37.7         35.4         -2.3
shift TT                 3,271.4                          19.1
shift FF    3,300.7      3,320.8      +20.1  7.6          6.9          -0.7
=========== ============ ============ ====== ============ ============ ======

The cluster's worst FF hold in the flow is on ``noc_clk`` (11.0 ps). On the
core clock the flow read 18.6 ps and sign-off 6.3 ps, on the same path
(``s_axis_tvalid`` to ``u_ingress.beat_operand_q$_DFFE_PP_/D``), so the
core clock's difference is 12.3 ps. The ECO's own report gave 30.8 ps setup
at SS and 11.0 ps hold at FF, with 12.6 ps on the core clock under its
extra uncertainty.

The flat timing script's figures for the release build were 14.7 ps setup
at SS and 9.7 ps hold at FF flat, and 30.8 ps and 10.9 ps for the top alone
(48.3 ps hold at SS, 227.3 ps setup at FF). Its top view reads the SDC
after the parasitics, so it has the right port reference, and its 4.6 ps
over sign-off at FF is the extraction difference described below.

C13, rebuilt from the release build with the ECO script of commit
``0c728a9``, came out as recorded (48,309 um2 of cells, 11,603 cells and
2,525 hold buffers, 358 cells fewer than C14). Its flow report read 12.0 ps
hold at FF on the core clock, and sign-off failed ``hold/func/FF`` and
``hold/shift/FF`` on the same path as before, at -2.8e-05 ns. Its hold at
SS was 35.8 ps in the flow and 21.4 ps at sign-off.

Cause
-----

Two elements of the port path differ, and the corner of the parasitics is
not one of them. Sign-off writes one SPEF for ASAP7 and times SS, TT and FF
on it (its three files are byte for byte equal), and the flow's final stage
also reads its one SPEF for both corners. Derates, clock propagation,
``set_load``, the driving cells and the uncertainty are the same on both
sides in the constraints that sign-off wrote out as read. The tile's FF
view holds FF delays (``noc_out[0]`` rises in 140 ps against 269 ps in the
SS view), is written in a session of one corner from an SDC without
``set_driving_cell``, and is the file that both sides read. Flow and
sign-off agree within 0.7 ps on the worst tile-pin endpoints.

The main element is the port budget's reference register. The helper in the
SDC takes the register nearest the mean clock arrival at the moment the SDC
is read. In the router's sessions the SDCs are read right after the
database, when the timer sees no wires, and in the ECO also before the
balance adds its delay buffers. The register picked then was
``rst_tile_delay_q[1]``, which the route, ECO and final stages all used. On
the balanced, extracted tree it sits 12 ps after the mean at FF, where
sign-off takes a register on the mean (``u_egress.g_entry[5].beat_q[82]``
in C13, 292.8 ps against a mean of 292.8 ps). Its early arrival, which
starts every core input's hold check, is 7.7 ps later than that of the
register that the flow itself picks once its wires are in.

The second element is the capture clock. The router's extraction gives the
core clock's trunk nets less capacitance than sign-off's
(``clknet_2_0_0_clk`` 34.7 against 36.1 fF, ``clknet_3_0_0_clk`` 11.4
against 12.2 fF) at the same resistance, so the capture clock reaches the
ingress registers 9 ps earlier, and the reference register that each side
picks 4.5 ps earlier. The cut resistances are the same on both sides, and
the extraction's coupling threshold, resistance limit, context depth,
``-exact`` and ``-lef_res`` did not move these figures.

The C13 path at FF, in the router's timer (ps):

========================================== ======================= ======= ======== ======
Session                                    Reference register,     Data at Required Slack
                                           early arrival           D
========================================== ======================= ======= ======== ======
As the final stage runs                    rst_tile_delay_q[1],    330.01  316.22   +13.79
                                           276.89
SDCs read again after the SPEF             u_egress.head_q[116],   322.36  316.22   +6.14
                                           269.23
Same, with sign-off's SPEF                 beat_q[132], 273.78     325.72  325.75   -0.03
Sign-off                                   beat_q[82], 273.7       325.7   325.7    -0.03
========================================== ======================= ======= ======== ======

The reference register accounts for 7.7 ps and the extraction for 6.2 ps.
With sign-off's SPEF and the SDCs read after it, the router's timer gave
sign-off's FF hold on C14 to within 1 ps at every endpoint under 26 ps of
slack (median -0.01 ps), and never read more than 0.25 ps over sign-off.
The cell delays, the timing model and the constraints therefore play no
part in the worst FF paths. 350 of the 8,288 endpoints, all with more slack
(the scan outputs among them, up to 38 ps), were not traced. The lines from
sign-off's report of C13:

::

   0.2737 ^ u_egress.g_entry[5].beat_q[82]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.2737 v input external delay
   0.3257 v u_ingress.beat_last_q$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   0.3169 ^ u_ingress.beat_last_q$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   0.0000   slack (VIOLATED)

and from the flow's final report of C14, on the path that sign-off read at
6.3 ps:

::

   276.9 ^ rst_tile_delay_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   276.9 v input external delay
   306.6 ^ u_ingress.beat_operand_q$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    18.6   slack (MET)

The other differences in the tables come from the constraints or lie on the
safe side. At FF the flow times ``noc_in`` setup with the tile's SS NoC
latency (105.3 ps against 60.4 ps), as the cluster's SDC intends when both
corners are loaded, and at SS the NoC outputs' hold with the FF latency.
The tile's setup at SS is 10 to 16 ps pessimistic in the flow on the FMA
paths. On ``pending_data_q[8]`` (43.3 against 59.7 ps) 7.0 ps of it is one
``AO332x1_ASAP7_75t_L`` arc (A1 to Y, 47.1 against 40.1 ps), whose Liberty
has several state-dependent arcs, and 8.5 ps is extraction.

Fix
---

The ECO reads both SDCs again (``read_built_modes``) after the balance, on
extracted wires and before the hold repair, and no longer adds hold
uncertainty. Both final stages read the SDCs again after ``read_spef``, so
that their reports count the port budgets on the final wires. The ECO keeps
its 10 ps of hold margin. About 6 ps of it covers the extraction difference
on the core inputs, so a lower margin needs the extraction to agree first.
The router's ``read_spef -corner`` annotates only the functional scene of
that corner and leaves the shift scenes without wires (shift hold read -30
ps with it), so the SPEF stays read once.

::

   balance_clocks measure_routed start_edits route_edits $report 3

   # Port budgets again, now that the tree is balanced and the wires are
   # extracted
   read_built_modes

The fix was tried in a clean clone with the release build copied in. The
tile's final stage and the cluster's tree, ECO and final stages ran again,
and the tile's database and the cluster's tree came out unchanged.
Sign-off's ``slack`` passed on the result:

=========== ============ ============ ============ ============
Mode and    Setup, flow  Setup,       Hold, flow   Hold,
corner                   sign-off                  sign-off
=========== ============ ============ ============ ============
func SS     30.9         31.5         35.8         35.8
func TT                  163.6                     23.4
func FF     215.0        227.7        10.8         10.1
shift SS    5,262.9      5,273.5      35.8         35.8
shift TT                 5,498.8                   23.4
shift FF    5,611.8      5,617.9      10.8         10.1
=========== ============ ============ ============ ============

The worst FF hold is the same endpoint on both sides
(``u_tile_r0_c0/noc_in[143]``). The cluster kept 11,961 cells and 2,883
hold buffers, as many as C14, so the fix puts the margin where sign-off
reads it but does not give the 358 cells back. The repair padded the
ingress inputs well past its margin (45 ps mean hold at FF on their 147 D
pins, 28 ps in C14), which took sign-off's SS setup on
``u_ingress.write_row[7]$_DFFE_PP_/D`` from 254.6 to 73.5 ps. The tile's
final report moved from 7.6 to 7.3 ps hold at FF against sign-off's 6.9 ps.
The flat timing script on the trial gave 15.2 ps setup at SS and 9.7 ps
hold at FF flat, 10.8 ps hold at FF for the top alone.

After
-----

The fix went into the flow with the matched tile trees of release 1.1, so
the layouts differ from C14 and T9. Flow against sign-off on T13 and C22,
worst slack over both clocks, in ps (the flow's final report, sign-off's
``--record`` run of release 1.1):

=========== =================== ================= =================== =================
Mode,       Tile setup          Tile hold         Cluster setup       Cluster hold
corner      flow / sign-off     flow / sign-off   flow / sign-off     flow / sign-off
=========== =================== ================= =================== =================
func SS     +24.1 / +34.7       +20.4 / +19.1     +45.6 / +46.5       +44.7 / +45.0
func TT     - / +165.5          - / +11.4         - / +179.2          - / +25.4
func FF     +205.4 / +211.2     +6.8 / +6.6       +221.2 / +248.1     +11.6 / +11.1
shift SS    +3116.7 / +3150.1   +20.4 / +19.1     +5273.3 / +5277.0   +44.7 / +45.0
shift FF    +3299.6 / +3317.2   +6.8 / +6.6       +5620.4 / +5622.5   +11.6 / +11.1
=========== =================== ================= =================== =================

Hold at FF now agrees within 0.5 ps at both levels with no extra
uncertainty in the flow, and the flow reads hold no better than sign-off
by more than that anywhere. The cluster's FF setup still differs by the
NoC latency that the flow's repair takes from the slow corner, as
intended, and the tile's SS setup is still 10 ps pessimistic in the flow.

Not checked
-----------

Only sign-off's ``slack`` was run on C13 and on the trial, since only slack
was in question. The trial's electrical, clock, GDS and whole sign-off were
not run, and its layout was not compared with C14's beyond the cell counts.
The router's extraction was not made to agree with sign-off's, and why it
puts less capacitance on the clock trunk was not found. The overshoot of
the hold repair on the ingress inputs was not looked into. The tree,
global-route and route stages of both levels still pick the port reference
before any wire is timed. On the tile's final database the right register
changes hold at FF by 0.2 ps, and the cluster's earlier stages were not
measured. The flow's register is the one nearest the mean at SS and FF
together, and sign-off's the one nearest the mean of the corner it times.
Here the two gave the same early arrival at FF within 0.1 ps, which need
not hold for another tree. The router's helper also counts the two SRAM
clock pins as sinks (1,881 against 1,879), which moved the FF mean by 0.06
ps. The tile's remaining setup difference at SS was traced on one path
only.

