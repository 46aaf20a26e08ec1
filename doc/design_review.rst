Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
A second reading of the plan and the requirements added cases 13 to 18,
a reading of the first signed-off layouts as a hand-off added cases 19
to 23, and a reading of the requirements, the plan and the run records
before the cluster's clocking was redrawn for release 1.1 added cases 24
to 31, whose measured figures are those of C22 and T13, signed off in the
release run of commit ``3250c5f``. Cases 32 to 41 are the holes in the
tests that sign-off's further mutant and DRC draws of release 1.1 showed,
each with the tests that release 1.2 added for it. Cases 42 to 46 are the classes of faults that the
held-out draws of release 1.2 (seeds 103 and 104) and its DRC draws left
open, each with the tests and runs of release 1.3. Cases 47 to 57 came
from a reading of the plan of release 1.4's layout changes (the hold
split, the port registers' clocking, the tile trees' two halves and the
tile's NoC tree) against the specification, before the first run that
used it. Cases 58 to 64 came from a reading of the spare-cell plan of
release 1.5 against the specification and the floorplan scripts, before
the first run that used it. Cases 65 to 67 are faults of the RTL seen at
the cluster's ports after release 1.5, each with the test that failed on
the RTL before its fix. Each row below gives the failing case, its severity, the fix now in the plan and
the Interface document, and the test or run that covers it. Test names are
bench runs (``+test=NAME``) and model cases (``tests/cases/NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After ``rst_n`` the tile gates close, so a tile's reset pin register
       never sees an edge and the PEs keep their power-up state.
     - high
     - Every gate on the reset's path is open while the reset is asserted
       (tile gates for one more cycle). Minimum ``rst_n`` length 6 cycles.
     - Four-state run after reset; ``resets`` run from a random start at the
       minimum length
   * - 2
     - Results had no way out: the egress read column 3's east links, which
       carry operands in full load.
     - high
     - A 36-bit result path per PE row, one register per PE, into the egress;
       overruns are flagged and counted.
     - ``full_load`` checks all 32 sums; ``errors`` shows overruns from short
       reductions
   * - 3
     - A tile clocked only to pass a load ran its old context on live lanes.
     - high
     - A swap tells every tile whether it is in the new mask; a tile outside
       it has no active slot and ignores its inputs.
     - ``context`` (half-array context while a full load passes, then resume)
   * - 4
     - A swap could issue before a farthest-first load reached column 0, and
       a load could target the active slot.
     - high
     - Per-slot states; a swap waits for its load's last word plus eight hops;
       a load into the active slot is refused and flagged.
     - ``context`` (swap at every offset of a load, load into the active slot)
   * - 5
     - Two-bit slot fields cannot name slots 4 and 5.
     - medium
     - Every slot field is 3 bits.
     - ``context`` swaps into the highest slot
   * - 6
     - M7 is vertical, so top nets to column 3 and the east strip cannot run
       east over the tiles.
     - medium
     - East-west top nets in the row channel on M4 and M6, repeaters in the
       margins; insertion split 300 ps to the tile pin, 250 ps inside.
     - Routed cluster with the electrical check; the flat insertion and skew
       script
   * - 7
     - Separate 50 um bump grids per rail doubled the bumps.
     - medium
     - One 50 um array with alternating rails; IR split 0.4% tile, 2.0% top.
     - First-floorplan IR run of the cluster grid; signoff's ir check at both
       levels
   * - 8
     - Idle and half-array power ratios fail with all tile gates open.
     - medium
     - A tile gate closes when the array is drained and no beat is in the
       injection stage; top registers gated; SLVT only where the loop needs it.
     - Power runs ``full_load``, ``idle``, ``half_idle``; SLVT and flop-gating
       scripts
   * - 9
     - A freeze during a load lost a library word, because the macro drives X
       once its enable is low.
     - medium
     - Read data is captured in the cycle after every read into a two-word
       skid buffer; reads stop one cycle before a freeze.
     - ``backpressure`` holds ``m_axis_tready`` low in each cycle of a load
   * - 10
     - The end of a reduction had no encoding on the link.
     - medium
     - Links carry a ``last`` bit; one operand packet type sets it on its
       final beat; no count is kept.
     - ``context`` suspends a context mid-reduction and resumes it
   * - 11
     - AXI handshakes could complete in the cycles before the synchronised
       reset arrives.
     - medium
     - ``s_axis_tready`` and ``m_axis_tvalid`` are also ANDed with ``rst_n``.
     - ``resets`` asserts ``rst_n`` in mid-traffic
   * - 12
     - The egress registers seemed to miss the 550 ps output budget after
       insertion.
     - none
     - No change: port budgets count from the mean clock arrival at the
       registers.
     - Signoff's sdc and slack checks; flat timing script
   * - 13
     - A lone operand beat into a drained, gated array: the tile's drained
       register never records it, the stale flag lets a swap through, and the
       beat finishes in the new context.
     - high
     - The tile gates stay open for three steps after every injected beat,
       and the sequencer counts a drained sample only three steps after the
       last beat.
     - ``lone_beat`` case
   * - 14
     - With a mask of column 0 only, the sums pass tiles that are gated off
       and are lost.
     - high
     - Tiles east of an active tile in its row are clocked while the array is
       not drained, and result registers forward without an active slot.
     - ``mask_col0`` case
   * - 15
     - Operands from adjacent lanes differ by an odd number of hops, so a gap
       in the stream pairs them with bubbles.
     - high
     - A 0 to 3 cycle delay on each operand; both operands must have equal
       latency; a lone operand sets the pair error flag.
     - ``context`` case with a gap in a paired stream; ``errors`` pair error
   * - 16
     - Sums of different PEs on one lane cannot be told apart, and their order
       depends on the stream's timing.
     - medium
     - A hop count on the result path and the producing column in
       ``m_axis_tuser``.
     - ``order`` case, with and without gaps
   * - 17
     - A library write after a load of the same set could overwrite words the
       load had not read yet, most visibly across a freeze.
     - medium
     - Library-write data beats are held at the ingress until every earlier
       load has made its last read.
     - ``context`` case (write after load of that set) under back pressure
   * - 18
     - The swap's end marker was never defined.
     - medium
     - The swap command's position in the stream is the end marker.
     - ``context`` case with a swap between two operand packets
   * - 19
     - The tile's 56% was counted before the scan swap, which widened every
       flop after the outline was fixed: placement started at 61.5%.
     - medium
     - The floorplan swaps the flops first and sizes the square from the
       cells that placement starts from (tile 75.33 um square).
     - Floorplan check and utilization script, each with its fault case;
       run record ``tile_outline``
   * - 20
     - The cluster's NoC budgets counted from the tiles' ``noc_clk`` pins,
       while the NoC registers sit behind the tile's NoC tree, so an input
       was credited with that tree's latency.
     - high
     - The budgets count from the NoC registers: the helper finds them in a
       flat netlist, and the tile's measured NoC latency moves the input's
       latest arrival and the output's earliest change where the tiles are
       timing models.
     - Flat timing script and sign-off's sdc and slack checks; run record
       ``cluster_noc_budgets``
   * - 21
     - The drop analysis fed the whole M9 straps as ideal sources, not the
       bumps, which hid the drop at the west SRAMs.
     - high
     - One supply pin shape at each bump, and a denser M8 and M9 mesh.
     - Sign-off's ir check at full load; run record ``cluster_supply_bumps``
   * - 22
     - A tenth of the routed cells were hold buffers, most of them padding
       tile inputs for a margin that the sending tile already gave, shift
       links across clock gates, and a cluster tree not yet balanced.
     - medium
     - The hold margin between tiles is shared by the sender and the
       receiver, chains keep the flops of one clock gate together, and the
       cluster repairs hold only after its clock balance.
     - Hold-class script with its fault case; run record ``hold_classes``
   * - 23
     - Seven mutant survivors were argued unreachable and none was proved.
     - low
     - Directed port sequences for each (none killed one) and an
       equivalence proof of the combinational one.
     - Mutant proof script; testbench README, section on surviving mutants
   * - 24
     - The plan placed the branch buffers "between" two columns, which reads
       as the channel where one leaf stands, so one leg would be 85 um
       longer than the other and columns 0 and 2 would come 10 to 30 ps late.
     - high
     - Each branch stands at the midpoint of its two leaves and the middle at
       the midpoint of the branches, and every leaf stands the same distance
       west of its tile's edge, column 0's too.
     - The tile pin arrivals of the hold-class script: within a row they
       agree within 5 ps at SS and FF (runs C15 to C22)
   * - 25
     - Tiles of one column share only the root, so the whole path from the
       root to the pin is uncommon on the links between the rows and on the
       NoC bits from row 0 into row 1, about 17 to 21 ps of on-chip
       variation at FF on its own, over the 20 ps that the split leaves.
     - high
     - Measured on the routed cluster with the shared part credited: 8 ps
       in a row and 19 ps in a column at FF (run C43, 11 and 22 ps in
       C22). The sender holds its outputs 30 ps, and the receiving tile
       takes inputs from the same row from 15 ps after its mean clock and
       inputs from the other row from 7 ps after it, which leaves 15 and
       23 ps (release 1.4, cases 47 to 49).
     - Flat timing at FF in both modes; the hold-class script's credited
       figures; sign-off's slack check with the tiles' models
   * - 26
     - The 370 ps from the clock port to the tile pins was set, not derived,
       and eight cells and about 450 um of wire could take the tiles'
       registers past the 600 ps insertion limit.
     - high
     - The root taps the register tree as early as the balance allows, and
       the routed cluster balances by shared buffers ahead of the register
       tree instead. Measured: tile pins at 310 to 317 ps at SS, tile
       registers to 507 ps (run C22).
     - Clock-tree script, insertion at SS and FF over every register
   * - 27
     - Matching by construction holds only if both margins route alike, and
       the north margin carries the NoC inputs with their hold buffers and
       the NoC clock's feed.
     - high
     - The tree nets route with double spacing and on M5 to M7 only. Row 0
       still lay up to 7 ps behind row 1 at SS (12 ps with the default
       rule, run C15), which no buffer on one branch may correct. Since
       release 1.4 the M6 tracks mirror about the trees' axis and the tree
       rows take no other cells, and the tile pins at SS lie within 2.8 ps
       (C43, case 56).
     - The hold-class script's pin spread at SS and FF
   * - 28
     - Balancing on the mean of SS and FF assumes that the tile path and the
       top's tree scale alike, while the tile path carries more wire.
     - medium
     - Both trees are low-Vt buffers, the gates too (ICGx4 in low Vt). The
       flat skew at SS and FF is measured on every layout.
     - Clock-tree script at SS and FF
   * - 29
     - The trunk runs up the west strip past the SRAMs, whose halos and
       straps may leave no row for a trunk buffer.
     - medium
     - The tree's cells go on free sites of the strip's rows beside the
       SRAMs, fixed, with the placement checked at every stage.
     - The placement check of every stage
   * - 30
     - The NoC clock's feed runs beside the core trunk through the north
       margin and the strip, and coupling between the two asynchronous
       clocks is not timed.
     - low
     - Not fixed. Both trees have double spacing, and coupling between
       clock nets is not judged by any check of the project.
     - Not covered
   * - 31
     - A later earliest arrival for the tiles' inputs moves the padding of
       row 0's NoC inputs from the tile to the top's north margin, next to
       the thin ``noc_in`` setup.
     - low
     - The tile's NoC tree is built explicitly with one gate level and one
       leaf level, which cuts the tile's NoC latency at FF from 70 to 43 ps
       and with it the hold that the top pads on every NoC input.
     - Flat timing at SS on ``noc_in``; the hold-class script's NoC class
   * - 32
     - The FMA's corner cases (an exact cancellation, a subtraction that
       rounds back up into the larger exponent, a product just below
       2^-126, a product of zero after a swap) were met in one PE only, so
       mutants in other PEs survived (tile 102 numbers 16, 20 and 21,
       cluster 101 number 26, cluster 102 number 1).
     - medium
     - Tests added. ``fma_corners`` plays them in every PE, and
       ``reach_fma`` takes every PE through eighteen arithmetic classes.
       The FMA unit bench adds a random run of 1,146,063 operations
       against the model.
     - ``random`` and ``cases`` runs; ``make test-fma-long``
   * - 33
     - No case resumed a partial sum after a swap out and back, so shadow
       bits stuck at 0 or 1 survived (tile 101 number 25, cluster 102
       number 30).
     - medium
     - Tests added. ``resume`` and ``reach_resume`` carry partial sums across
       one and two swaps in every PE and slot, with every shadow bit at 0
       and at 1.
     - ``context`` and ``cases`` runs
   * - 34
     - A swap that fires while a load's words pass the PE was never played
       with partial sums in the old slot (tile 101 number 14).
     - medium
     - Test added. ``swap_in_load`` swaps at 12 offsets into a load.
     - ``context`` run
   * - 35
     - A pairing error was raised in one tile only, so a tile that drops
       its error survived (cluster 101 number 11).
     - low
     - Test added. ``pair_tile`` raises the error in PE (2,6) alone, so only
       tile 7 can report it.
     - ``errors`` run
   * - 36
     - An operand in a delay line was never the only valid word in a tile
       that the gating could close, so a drained flag that leaves out the
       delay line survived (cluster 102 number 6).
     - medium
     - Test added. ``delay_lines`` delays operand A by 3 steps in each PE in
       turn, with the source waiting for the sum and with a swap right
       behind the beat.
     - ``context`` run
   * - 37
     - Sums were sent to a neighbour in few directions and PEs, so a wrong
       output code survived (cluster 102 number 28).
     - medium
     - Tests added. ``north_sum`` sends row 2's sums north, and
       ``reach_send`` has every PE send its sum in each direction that has a
       neighbour.
     - ``random`` and ``cases`` runs
   * - 38
     - The Interface document banned a memory test start beside a load but
       gave no outcome, and no case could start the test, so a test that
       starts beside a waiting load command survived (cluster 102 number
       101).
     - medium
     - The Interface document now lets the load go first and gives the
       outcome of each order. Case files start the test with ``M`` lines,
       and ``bist_load`` starts three tests beside loads.
     - ``bist`` run
   * - 39
     - Nothing measured which PEs a case reached, so a feature tested in one
       PE looked tested everywhere.
     - medium
     - Expected files declare the classes that each PE must reach (``K``)
       and credit them on the sums that show them (``T``), both from the
       model. The bench prints a count for each PE and class and fails a
       declared class that no sum credits.
     - ``cases`` run; ``make test-reach-bad`` and ``test-bench-lines``
   * - 40
     - Nine survivors show only at the tile's pins under sequences that the
       cluster never gives, and no document said what the tile does with
       them.
     - low
     - The Interface document's section on the tile's pins defines the tile
       under each sequence or leaves it undefined with the reason. The tile
       unit bench covers the defined ones and catches four of the nine
       (tile 101 numbers 102 and 109, tile 102 numbers 3 and 98).
     - ``make test-tile``
   * - 41
     - Sign-off's DRC draws only a sample of each die's windows, and the
       count of windows drawn together could misplace clips.
     - low
     - The window count places each clip exactly or fails, and further
       draws run at both levels (run record on the DRC draws).
     - ``make drc-windows-faults``; the run record on the DRC draws
   * - 42
     - The bench met few values of the routing and operand-select fields per
       PE and slot, so a configuration bit that turns an output code or an
       operand port into another survived (tile 104 number 0, a north output
       that is off sends the west input; cluster 104 number 2, operand B
       from the west instead of the south).
     - medium
     - Tests added. The ``reach_route`` cases credit each value of
       ``out_n``, ``out_e``, ``out_s``, ``out_w``, ``last_keep``,
       ``result_en``, ``opa_src``, ``opb_src`` and ``opb_imm`` per PE and
       slot only where the model shows that every other value would change
       a checked sum, count or flag. They declare all 9,084 values that the
       PEs can use. Run again in the whole model with each other value, in
       the segment that each credit rests on, every one changes the egress
       (40,800 runs). The Interface document names the edge inputs and
       outputs that have no neighbour.
     - ``cases`` run; ``make test-route-bad``; ``make test-route-table``;
       ``make test-route-whole``
   * - 43
     - The FMA's out-of-range test of the alignment was met in no PE with a
       difference that sets one of bits 5 to 7 alone, so a test that ignores
       bit 6 of the difference survived in PE (0,1) of every tile (tile 104
       number 25). Ignoring bit 6 in the product's test survived as well.
     - medium
     - Tests added. ``reach_align`` takes every PE through 52 alignment
       classes (differences of 1, 2, 4, 8, 16, 31, 32, 64 and 128 and the
       combinations of bits 5 to 7, each way round, add and subtract). The
       FMA unit bench adds every difference from 0 to 253 to its directed
       vectors and a stream of alignments to its random run, and counts the
       same 52 classes in both.
     - ``cases`` run; ``make test-fma``; ``make test-fma-long``
   * - 44
     - The status ports were compared at the end of each case only, and the
       first error event set the sticky flags, so a later event that no
       longer raised its flag went unseen (cluster 104 number 105, a load to
       slot 6 or 7 taken instead of dropped).
     - medium
     - Tests added. Case files compare the status in the middle of a case
       (``S``) and reset the cluster there (``R``). ``drops`` checks every
       kind of dropped packet and a refused load into each slot on its own,
       with later sums unchanged, ``pair_errors`` raises each pairing error
       in each PE alone, and ``overruns`` one overrun in each PE that can
       overrun, with the count checked after each.
     - ``cases`` run; ``make test-status-lines``
   * - 45
     - The tile unit bench sent lone slice words into slot 2 only and loaded
       in the cluster's order only, so six mutants that the tile pin rules
       expose survived it (tile 103 numbers 3, 14 and 102, tile 104 numbers
       15, 30 and 90).
     - low
     - Tests added. Every pin script sweeps all six slots of all four PEs
       with mixed and partial loads, lone words and swaps into suspended
       slots, with products picked so that a lost or changed partial sum
       shows, and then completes what the sweeps left out in each PE and
       slot. The Interface document says that a swap to the selected slot
       changes nothing only with ``ctl_active`` high at both swaps.
     - ``make test-tile`` (four seeds); ``make test-tile-long`` (forty)
   * - 46
     - Sign-off's DRC draws reached 715 of the cluster's 760 windows, and
       the windows left were not checked.
     - low
     - Further seeded draws on C22, counted by the window script, which
       also keeps the windows drawn in a committed list. The 49 draws of
       release 1.3 reached all 760 windows, with no marker outside the
       stock classes (run record on the DRC draws).
     - ``make drc-windows-faults``; the run record on the DRC draws
   * - 47
     - The first plan of the hold split gave the tile pins 24 ps for every
       link. That fitted C22 alone: the earlier tree variants came to 24.8 to
       27.4 ps in a column at FF (C16 to C20), and the 7 ps kept for the
       north half trailing the south half was C22's figure.
     - high
     - The split is now by direction. Inputs from the same row start 15 ps
       after the receiving tile's mean clock (row neighbours came to 8.2 to
       11.9 ps over C16 to C22), inputs from the other row 7 ps after it,
       which leaves 23 ps for a column. The trail itself is removed at its
       cause (case 57), and a wider spread shows as tile-to-tile hold
       buffers at the top, which count in the total.
     - The hold-class script's credited pin figures and its tile-to-tile
       class at the top
   * - 48
     - In column 0, ``link_w_in`` and ``chain_in`` come from the top's
       ingress and sequencer registers, which are clocked ahead of the
       tiles' registers, so a later start at the tile moves hold onto those
       top paths. The reason given for keeping the scan chains on the old
       split did not hold for columns 1 to 3.
     - medium
     - The plan says that the top pays for those paths, and gives the real
       reasons for the scan chains (few buffers, chains that start at the
       cluster's ports) and the NoC ports (a buffer on every one of 577
       paths).
     - The hold-class script's top classes ("top registers to tiles")
   * - 49
     - Raising the sender's hold from 30 to 34 ps had no estimate of its
       cost, and the 34 ps that the outputs take came from T6, before the
       hold uncertainty and the repair margins.
     - medium
     - Measured in tile run T16 (34 ps sent, 10 ps start): 340 output hold
       buffers against 140 in T13, for 270 fewer on the inputs. The sender
       keeps 30 ps.
     - The hold-class script on T16 and T17
   * - 50
     - The plan said that each tile keeps 10 ps of hold in hand on both
       sides of a link. Routed repair keeps 5 ps, and the hold uncertainty
       was left out.
     - low
     - The plan gives 10 ps before routing, 5 ps on the routed tile and the
       8 ps uncertainty on each side.
     - The tile's route stage and constraints
   * - 51
     - Both new tables broke their rows, since a line with text in the
       first column starts a new row.
     - low
     - Rewritten with one line in the first column.
     - The documents parse without warnings
   * - 52
     - The Interface document's new table said "at the fast corner" where
       the constraints hold at every corner, lumped the outputs
       ``ctl_drained`` and ``ctl_error`` into ``ctl_*``, and gave the pin
       allowance a second time.
     - low
     - Every corner, the control inputs by name, and the allowance only in
       the plan.
     - The Interface document's pin table against both SDCs
   * - 53
     - Case 25, the README and the pending list still gave the old split.
     - low
     - Brought up to date with release 1.4.
     - The run record of the hold-buffer recovery
   * - 54
     - The comment on the tile's sign-off entries said that the first entry
       naming a port binds. The first matching entry binds for each key.
     - low
     - Corrected.
     - Sign-off's ``sdc`` check on T17 (21 of 21)
   * - 55
     - Moving the port capture registers up the top's tree could take them
       past sign-off's bound for registers on port paths, load an upper
       net, and move the tap of the tile tree if done after the balance.
     - medium
     - The move was made before the tile tree is tapped and before any
       repair, and stayed inside sign-off's bound (C25). It took the beat
       registers 22 ps ahead of the top's mean and the flat skew at SS to
       74 ps, over its 70 ps target, and the tree has no net between one
       level and the next. The final layouts keep the registers on their
       leaf, and the miss of the top-port target is an open item.
     - Sign-off's ``clocks`` check on C25 and ``electrical`` check on C28;
       the clock-tree script's flat skew on C28 and C43
   * - 56
     - Placing the north and south tree cells at mirrored sites does not
       choose the tracks, the router does, and the north margin's NoC hold
       buffers were left out of the cause.
     - medium
     - The M6 tracks now mirror about the trees' axis, and the rows of the
       tile trees are kept free of other cells in both margins, so the
       NoC inputs' hold buffers stay out of them.
     - The hold-class script's pin spread and credited figures
   * - 57
     - The plan for the NoC tree quoted 60 ps at FF, an old figure (T13's
       view gives 42.5 ps), and left out the two registers ahead of the
       gate, whose balance buffers are sized to the gate and a leaf.
     - low
     - The gate drives the NoC registers itself and the two registers get
       one buffer, as deep as the gate.
     - The tile's NoC latency files and sign-off's ``clocks`` check on the
       tile
   * - 58
     - The plan's ECO steps reconnect spares that are marked do not touch.
       The database refuses that: a two-cell trial gave ODB-0370 on the
       disconnect and ODB-0369 on the connect.
     - high
     - The steps release the used spares, their ties and tie nets first
       and mark them again afterwards.
     - None yet: no ECO has run on the spares
   * - 59
     - A do-not-touch spare flop stops the tree builder, as sign-off's notes
       on closing report.
     - high
     - The spare flop is left free. Its inputs are connected, so repair
       cannot remove it.
     - The tree stages of both levels on T18 to T19 and C44 to C48
   * - 60
     - The spare flop's clock pin is tied, and the timer's setup check
       reports it as an unclocked pin, so sign-off's ``constrained`` check
       might fail on about 150 such pins.
     - high
     - No change. Sign-off's ``constrained`` and ``clocks`` checks passed on
       a trial with a spare flop, and the flop stays in the group.
     - The trial on T17, and sign-off's runs on T18, T19 and C48
   * - 61
     - The worst distances hold only at the grid points. A group allowed to
       move 2 um and four rows could end up to 22.3 um from a register.
     - medium
     - A group now stands off its point by at most the rest of the 20 um
       (1.44 um in the tile, 0.76 um west, 1.41 um east), at the nearest
       free position.
     - The spare check's reach on T19 and C48
   * - 62
     - The east grid's end points were taken to fall in the tile trees' rows
       of the margins.
     - medium
     - Those rows begin half a channel from the tiles (6.75 to 8.10 um and
       179.28 to 180.63 um), so the groups at 12.42 and 174.42 um were
       clear. The rows are now a keep-out over the whole width all the
       same.
     - The spare check's keep-outs on C48
   * - 63
     - The router moves neighbouring wires in an ECO, the tile trees'
       matched nets among them, so "only the spare nets change" does not
       hold.
     - medium
     - The plan asks for the trees' skew and tile-pin matching to be
       measured again after an ECO, or the held nets to be made special
       wiring.
     - None yet: no ECO has run on the spares
   * - 64
     - The frozen table for a later ECO was described, not given with its
       keys.
     - low
     - Given with ``start``, ``keep``, ``layers`` and ``reason``.
     - None yet
   * - 65
     - A source holds a refused library write beat valid while ``rst_n``
       falls. ``s_axis_tready`` is gated by ``rst_n``, but the ingress sees
       the reset only three edges later and writes the held beat at each of
       those edges, past the cut packet into the first row of the next set
       (wrong sums, no flag).
     - high
     - The ingress and egress see their handshakes gated by ``rst_n`` as the
       ports are, so they act only on transfers the ports show. The words of
       a cut library write may or may not be written, and every other word
       keeps its value (Interface document, Resets).
     - ``resets``: a reset during a library write with the refused beat held
       for one to four edges, then a load and use of the next set
   * - 66
     - A controller raises ``mbist_start`` and polls ``mbist_done``, which
       still shows the previous result for three edges, or until a load
       that goes first has read the library. A restart at the last
       operation of a test let that test's end raise ``mbist_done``.
     - medium
     - A start clears ``mbist_done`` and ``mbist_fail`` at the next edge, and
       a restart drops the last compare and the end of the test it cuts
       (Interface document, Memory BIST).
     - ``bist``: tests in a row on an idle library, restarts one to five
       edges before the end, and starts beside a running and a frozen load
   * - 67
     - ``mbist_start`` is sampled high at the first edge after ``rst_n``
       falls while the ingress is closed. The test launches before the
       synchronised reset arrives and clears row 0 of both SRAMs, which
       holds slices 0 and 1 of PE column 0 of set 0 (wrong sums, no flag).
     - high
     - The memory test sees ``mbist_start`` gated by ``rst_n``, so a start
       sampled while ``rst_n`` is low starts nothing (Interface document,
       Memory BIST).
     - ``resets``: a start at the first edge of the reset with the array
       frozen, behind a swap that waits for its drain, and with the ingress
       open, then a load and use of set 0
