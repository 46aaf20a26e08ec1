Interface
=========

The cluster is a 4 by 8 array of processing elements (PEs) behind two
AXI4-Stream ports. Operand beats enter on the west edge, one 32-bit lane per
PE row, and finished sums leave on the east edge. Configuration is written
into a context library of two SRAMs and loaded from there into the PEs'
context slots. A 576-bit NoC bus crosses the cluster from north to south on
its own clock and has nothing to do with the array.

This page gives everything that can be seen at the ports and in the
configuration. The values in it are binding for the RTL, the reference model
and the testbench.

Conventions
-----------

PE rows are numbered 0 to 3 from north to south, PE columns 0 to 7 from west
to east. Tile ``u_tile_rR_cC`` holds PE rows 2R and 2R+1 and PE columns 2C and
2C+1. Tile index t is 4R + C, and bit t of a tile mask selects that tile.

A *step* is a rising edge of ``clk`` at which the array is clocked: out of
reset and not frozen. All latencies of the array are counted in steps, so a
freeze shifts them but changes no result.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

============= ====== =============================================================
Port          Dir    Description
============= ====== =============================================================
``clk``       in     Core clock, 800 MHz (1.25 ns). Scan clock in shift mode.
``rst_n``     in     Core reset, active low, asynchronous to ``clk``.
``noc_clk``   in     NoC clock, 1.0 GHz, asynchronous to ``clk``.
``noc_rst_n`` in     NoC reset, active low, synchronous to ``noc_clk``.
============= ====== =============================================================

Ingress (AXI4-Stream slave, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ===============================================
Port                     Dir   Description
======================== ===== ===============================================
``s_axis_tdata[127:0]``  in    Beat data
``s_axis_tuser[1:0]``    in    Packet type, constant over a packet
``s_axis_tlast``         in    Last beat of the packet
``s_axis_tvalid``        in    Beat valid
``s_axis_tready``        out   Beat accepted when ``tvalid`` and ``tready``
======================== ===== ===============================================

Egress (AXI4-Stream master, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ===== ==============================================
Port                    Dir   Description
======================= ===== ==============================================
``m_axis_tdata[127:0]`` out   Lane l (bits 32l+31 to 32l) is a sum from PE row l
``m_axis_tkeep[15:0]``  out   Bits 4l+3 to 4l are all set when lane l holds a sum
``m_axis_tuser[11:0]``  out   Bits 3l+2 to 3l give the PE column that made lane l's sum
``m_axis_tlast``        out   Always 1: every beat is a packet of its own
``m_axis_tvalid``       out   Beat valid
``m_axis_tready``       in    Beat taken when ``tvalid`` and ``tready``
======================= ===== ==============================================

A lane without a sum has ``tkeep`` 0, data 0 and column 0. At each step the
egress captures the result registers of PE column 7 as one beat, if any of
them holds a sum. A captured beat is on the port one cycle later when the
egress buffer is empty.

NoC (``noc_clk``)
~~~~~~~~~~~~~~~~~

===================== ===== =================================================
Port                  Dir   Description
===================== ===== =================================================
``noc_in[575:0]``     in    Slice c (bits 144c+143 to 144c) enters tile column c
``noc_out[575:0]``    out   Slice c leaves tile column c
===================== ===== =================================================

Bit 143 of a slice is its valid. Each slice passes one register in each of
the two tiles of its column, so a word appears on ``noc_out`` exactly two
``noc_clk`` edges after it is sampled on ``noc_in``. Payload bits of a slice
are only meaningful while its valid is set; they hold the last valid payload
otherwise. There is no back pressure.

Memory BIST, status and scan (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================== ===== ==========================================
Port                           Dir   Description
============================== ===== ==========================================
``mbist_start``                in    Starts the memory test (see below)
``mbist_done``                 out   Set when the test has finished
``mbist_fail[1:0]``            out   Bit i set when SRAM i miscompared
``status_bad_packet``          out   Sticky: a packet was dropped
``status_refused_load``        out   Sticky: a load command was refused
``status_overrun``             out   Sticky: a PE's result was lost to an overrun
``status_pair_error``          out   Sticky: a PE saw one FMA operand without the other
``status_overrun_count[7:0]``  out   Overruns, saturating at 255
``scan_en``                    in    Scan shift enable
``scan_in[11:0]``              in    Scan chain inputs
``scan_out[11:0]``             out   Scan chain outputs
============================== ===== ==========================================

Each flag is set within four cycles of its event (the beat that makes a
packet bad, an overrun or a pair error), not counting cycles in which the
array is frozen. The one exception is a load into the active slot that waited
behind another load (see Command packets). Each tile passes its overruns to
the count one a step, so the count can trail a burst of overruns by up to
about 256 steps. Sticky flags and the count are cleared by ``rst_n`` only.

Scan chains 0 to 4 run through tile row 0 from west to east, chains 5 to 9
through tile row 1, and chains 10 and 11 through the top's own registers.
Chains 4 and 9 hold the NoC registers and are clocked by ``noc_clk``. In the
RTL the scan ports are present and the outputs are tied low; the chains are
inserted after synthesis.

Packets
-------

``s_axis_tuser`` gives the packet type.

======== ======================== ===========================================
tuser    Packet                   Content
======== ======================== ===========================================
0        Operands, ending         One beat per step; the final beat (``tlast``)
                                  carries ``last`` on all four lanes
1        Operands, continuing     The same without ``last``
2        Library write            Header beat, then two library words a beat
3        Command                  One beat
======== ======================== ===========================================

Operand packets
~~~~~~~~~~~~~~~

Lane l of ``s_axis_tdata`` (bits 32l+31 to 32l) enters the west input of PE
row l, column 0, as a valid link word. The beat goes through one injection
register, so it reaches column 0 one step after it is accepted. All four lanes
of a beat are valid. A beat accepted while no context is active is still sent
into the array, where PEs without an active slot ignore it.

Library write
~~~~~~~~~~~~~

The header beat gives the first library word address in bits 8 to 0. It must
be even; the other header bits are ignored. Each following beat writes two
64-bit words: bits 63 to 0 go to word a and bits 127 to 64 to word a+1, where a
starts at the header's address and rises by 2 every beat. Addresses wrap from
511 to 0. A packet may end with the header. A header with an odd address is an
illegal field.

A library write is held at the ingress (``s_axis_tready`` low on its data
beats) until every load accepted before it has made its last library read.
A load therefore always reads the words that stood in the library when its
command was accepted, whatever freezes occur.

Command packets
~~~~~~~~~~~~~~~

A command is a single beat with ``tlast`` set.

============ ================================================================
Bits         Field
============ ================================================================
3 to 0       Opcode: 1 load, 2 swap, others reserved
12 to 8      Library set, 0 to 20 (load)
18 to 16     Slot, 0 to ``NUM_CONTEXTS`` - 1 (load and swap)
31 to 24     Tile mask (load)
============ ================================================================

Other bits are ignored. A command is dropped, and ``status_bad_packet`` set,
when its opcode is reserved, it is a load whose set is over 20, its slot is
not below ``NUM_CONTEXTS``, it is a swap to a slot that was never loaded since
reset, or its packet has more than one beat (every beat up to ``tlast`` is
then dropped). A load into the active slot is dropped and sets both
``status_bad_packet`` and ``status_refused_load``.

**Load** copies library set s (words 24s to 24s+23) into the given slot of
every PE and records the tile mask with the slot. Word 24s+3k+i holds slice i
of the configuration of PE column k: bits 16r+15 to 16r are configuration bits
16i+15 to 16i of the PE in row r. Loading clears the slot's accumulator in
every PE. A load runs while the array computes on the active slot. The
ingress takes no beat at the edge after a load command, so a load costs the
operand stream two slots.

A second load command is taken at once, but the ingress holds it until the
first load has delivered its last word, and ``s_axis_tready`` stays low
meanwhile, so every packet behind it waits too. If the waiting load names the
active slot, ``status_bad_packet`` and ``status_refused_load`` are set only
when the first load has delivered.

**Swap** makes the given slot active at the end of the current context. The
command's position in the stream is the end marker: every operand beat
accepted before the command is computed in the old context, and every operand
beat accepted after it in the new one. The ingress accepts nothing after a swap
command until the swap has taken effect. Before the swap takes effect the
sequencer waits until

1. the slot's load, if one is running, has delivered its last word,
2. the injection register is empty, and
3. every tile reports drained in a sample taken after the last operand beat
   entered the array.

A tile reports drained only once it has passed every overrun to the count,
one a step. After a stream with overruns the swap can therefore wait up to
about 256 steps after every PE has drained.

The swapped-out slot keeps its accumulators, so a later swap back resumes its
partial sums; a reduction may span any number of swaps. Tiles whose mask bit
is clear have no active slot in the new context. A swap to the slot that is
already active is legal; it waits for the drain and changes nothing.

Because nothing is accepted behind a swap until it takes effect, a load can
never meet a swap that is still pending.

Errors
~~~~~~

A dropped packet has no effect other than its flag. A packet of type 0 to 2
is never dropped, apart from the odd library address, which drops the
whole write packet.

Configuration word
------------------

Each PE has ``NUM_CONTEXTS`` slots (6 in this build). A slot holds a 48-bit
configuration, an FP32 accumulator and a valid bit.

=========== ============== ===================================================
Bits        Field          Meaning
=========== ============== ===================================================
2 to 0      ``out_n``      Source of the north output (codes below)
5 to 3      ``out_e``      Source of the east output
8 to 6      ``out_s``      Source of the south output
11 to 9     ``out_w``      Source of the west output
14 to 12    ``opa_src``    Operand A: input port in bits 14 to 13 (0 north,
                           1 east, 2 south, 3 west), bit 12 selects the upper
                           (1) or lower (0) half of that input's data
16 to 15    ``opa_delay``  Steps of delay on operand A, 0 to 3
19 to 17    ``opb_src``    Operand B, as for A
21 to 20    ``opb_delay``  Steps of delay on operand B, 0 to 3
22          ``opb_imm``    Operand B is the immediate
23          ``fma_en``     The FMA issues products
24          ``negate``     The product's sign is inverted
25          ``result_en``  Finished sums go onto the result path
27 to 26    ``last_mode``  A reduction ends on: 0 operand A's last, 1
                           operand B's last, 2 either, 3 never
31 to 28    ``last_keep``  Per output (bit 28 north, 29 east, 30 south, 31
                           west): 1 forwards the word's last bit, 0 clears it
47 to 32    ``imm``        BF16 immediate
=========== ============== ===================================================

Output source codes: 0 off, 1 north input, 2 east input, 3 south input, 4 west
input, 5 finished sum, 6 and 7 off.

Link words are 34 bits: valid (bit 33), last (bit 32) and data (bits 31 to 0).

Processing element
------------------

Every output of a PE is a register, so a hop costs exactly one step. An output
set to an input copies that input's word (with its last bit cleared unless
``last_keep`` is set). An output set to the finished sum carries, for one
step, a valid word with last set and the sum as data, at the time given below.
A PE without an active slot (its tile is outside the mask, or no swap has
happened since reset) ignores its inputs, sends no valid word and issues
nothing.

A PE at the array's edge has outputs and inputs without a neighbour: the
north side of row 0, the south side of row 3, the east side of column 7
and the west side of column 0. An output there leads nowhere. An input
there never carries a valid word, apart from the west inputs of column 0,
which carry the lanes. An output code or operand port that names such an
input therefore acts as off, or as an operand that never arrives.

Operand A is the selected half of the selected input, with that input's valid
and last, delayed by ``opa_delay`` steps. Operand B is built the same way, or
is the immediate, which is always valid and never last. The FMA issues a
product in a step where A and B are both valid and ``fma_en`` is set. With
``fma_en`` set, where A and B come from inputs and only one of them is valid,
nothing is issued and ``status_pair_error`` is set. The configuration must
give both operands of a beat the same total latency from the injection
register (hops plus delay), so that a gap in the stream delays both alike.

An issued product goes through three stages, one step each: operand
register, product register, accumulate. The product of the step in which the
reduction's last operand arrives is the last one added. At its accumulate
step the rounded sum enters the PE's pending result register (with
``result_en`` set) and the accumulator is set to +0. The finished-sum output
carries the sum in the next step.

The result path runs west to east along each PE row. Each PE's result
register takes the word from its western neighbour when that is valid, with
the hop count raised by one, and otherwise the PE's pending result with a hop
count of 0, which empties the pending register. This happens whether or not the
PE has an active slot. The egress reports the column as 7 minus the hop
count. A reduction that ends while the pending register is still full loses
its sum: that is an overrun, which sets ``status_overrun`` and raises the
count. With reductions of at least eight products and ``result_en`` set in
every PE of a row, no overrun can occur. A PE of column 0 has no western
neighbour, so its pending register is emptied in every step and it never
overruns.

Sums from one PE leave in the order they were made. Sums from different PEs
of a row may interleave in any order, which is why each lane carries its
column.

Arithmetic
~~~~~~~~~~

Operands are BF16 (1 sign, 8 exponent, 7 fraction bits); the accumulator and
sums are FP32.

1. A BF16 operand with exponent 0 is taken as zero of its sign (subnormals are
   flushed).
2. The product of two finite operands is exact. If its exponent is above 127
   it becomes infinity; if its magnitude is below 2^-126 it becomes zero, both
   with the product's sign. ``negate`` inverts the sign afterwards.
3. Infinity times zero, and any NaN operand, give NaN. Infinity times a
   nonzero finite number is infinity with the product's sign.
4. The sum ``acc + product`` is computed exactly and rounded to 24 significant
   bits, to nearest with ties to even. A rounded magnitude of 2^128 or more
   becomes infinity, and one below 2^-126 becomes zero with the sign of the
   exact sum.
5. An exact zero sum is +0, except that -0 plus -0 is -0.
6. Infinity plus a finite value is that infinity; infinities of opposite sign
   give NaN; a NaN in either operand gives NaN.
7. Every NaN produced or passed on is the canonical ``0x7FC00000``.

Context store and chains
------------------------

A load sends each library word into four chains, one per PE row. Chain words
carry 16 data bits, a valid bit, a hop count, a slice index and a target slot.
Each PE takes a word whose hop count is zero and passes the others east with
the count reduced by one, so all PEs are alike. A word with slice 0 clears the
slot's valid bit and its accumulator; a word with slice 2 sets the valid bit.
A slot whose valid bit is clear acts as no active slot.

The sequencer reads the set farthest column first (column 7's three words
first, column 0's last), one word a step from alternating SRAMs, so a load
delivers its last word about 32 steps after its command is accepted. For a
command that waited behind another load, the steps count from the one in
which that load delivered its last word.

Swap timing
~~~~~~~~~~~

============ ===============================================================
Cycle        Event
============ ===============================================================
0            The sequencer's swap register is set
1            The tile's pin registers hold the swap, slot and mask bit
2            Every PE's select register holds the new slot
3            The new context issues in every PE
============ ===============================================================

The first beat accepted after the swap command enters the injection register
no earlier than cycle 2.

Freeze
------

The egress buffer holds 8 beats. Once it holds 4 or more, the array is
frozen from the second cycle on, and it stays frozen until one cycle after
the count has fallen below 4. While frozen, every tile's clock gate is closed
and the top's array-side registers hold, so the whole array pauses in
lockstep. The buffer can reach 6 beats at most. A freeze never loses a result or
a library word, and never changes a sum. While the array is frozen, the
ingress accepts no beat of any type.

Clock gating
------------

Each tile's clock gate is open

* while the tile's reset is asserted and for one cycle after,
* while a load is running, up to its last word plus eight hops,
* while a swap is on its way to the PEs (cycles 0 to 2),
* for three steps after each operand beat enters the injection register, in
  tiles of a row with an active tile, and
* while the array is not drained, in every tile that is active or lies east of
  an active tile in its row, so that sums reach the egress.

It is closed in every other cycle and while the array is frozen, except during
reset. The extra steps after an injection let each tile's drained register
record a beat that entered a drained array, so the drained flag seen by the
sequencer is never stale.

Resets
------

``rst_n`` is synchronised by two registers and then reaches every tile
through one top register and one pin register. It clears the ingress, the
sequencer (every slot becomes empty, no slot is active), the egress buffer, the
BIST controller, the status flags, every PE's pipeline and accumulator and the
valid bit of every slot. A slot's configuration and shadow accumulator keep their values
until the slot is loaded again, and no slot can be swapped to before that.
It does not clear the library SRAMs and does not touch the NoC.

``rst_n`` must stay low for at least 6 ``clk`` cycles: two for the
synchroniser, one each for the top and pin registers, one edge with every
register in reset, and one for the asynchronous sampling of ``rst_n``.
``s_axis_tready`` and ``m_axis_tvalid`` are forced low by ``rst_n`` itself,
so no transfer completes from the first cycle of the reset. They stay low until
the tiles have left reset, and ``s_axis_tready`` may rise at most 6 cycles
after ``rst_n`` rises. The ingress acts only on beats transferred at its
port. A reset ends any packet in progress, and the first beat after the reset
starts a new packet. The words of a library write packet cut by a reset may
or may not be written. Every other library word keeps its value, unless the
reset cuts a memory test. Sums in the egress buffer are lost.

``noc_rst_n`` is registered once in each tile and clears the slice valids
only. It must stay low for at least 2 ``noc_clk`` cycles. A word sampled on
``noc_in`` in the first cycle of the reset may still pass; from the second
cycle on no word is taken and ``noc_out`` shows no valid word. The tile's
reset register is still set at the first edge after ``noc_rst_n`` rises, so
the word sampled at that edge is dropped too, and words pass again from the
second edge on. It does not touch the core.

No signal crosses between the ``clk`` and ``noc_clk`` domains, and each reset
stays in its own domain.

Memory BIST
-----------

The test runs March C- on both SRAMs in parallel, with 64-bit backgrounds of
all zeros and all ones: up (w0); up (r0, w1); up (r1, w0); down (r0, w1);
down (r1, w0); up (r0). The test leaves every library word zero.

A test starts at each rising edge of ``mbist_start``, that is, where the pin
is sampled low at one edge of ``clk`` and high at the next. Holding the pin
high therefore starts one test, and a rising edge during a test starts it
again from the beginning. A start clears ``mbist_done`` and ``mbist_fail`` at
the next edge. When the test ends, ``mbist_done`` rises with ``mbist_fail``
showing which SRAM miscompared, and both hold until the next start or reset.
A restart drops the end of the test it cuts, so ``mbist_done`` rises only
when the restarted test ends.

``mbist_done`` rises within 6,000 cycles of the edge that samples the start,
plus the cycles in which the array is frozen before the test begins. The
extra term comes from a load that goes first (see below). It makes no library
read while the array is frozen, so the test cannot begin while a low
``m_axis_tready`` holds the array frozen.

``mbist_start`` is ignored while ``rst_n`` is low. It must stay low for the
first 6 cycles after ``rst_n`` rises. The test is still in reset at the first
three edges, so a start there can be lost, and ``mbist_done`` then never
rises.

The ingress can still take a beat at each of the two edges after the one
that samples a start. During a test it is already closed, unless the start
falls on the test's last operation. From the third edge on,
``s_axis_tready`` is low until ``mbist_done`` rises. The test itself waits
until the library is idle, so a load always goes first when the two meet:

* A load that is running or waiting in the ingress when the start is sampled,
  or whose command is taken at one of the next two edges, reads its set as
  the library stood before the test. The test starts after the last library
  read of these loads.
* A load command taken after the test reads the cleared library, so that
  slot loads as idle PEs.

For example, with ``mbist_start`` low at edge -1 and high at edge 0, and a
load command taken at edge 1, the slot receives the set that was written
before the test, and ``mbist_done`` rises once the load and then the test
have finished.

A library write packet must not be in progress when a start is sampled, and
none may start at the two edges after it.

Tile pins
---------

The array is built from eight copies of one hardened tile, ``cgra_tile``. Tile
``u_tile_rR_cC`` holds PE rows 2R and 2R+1 and PE columns 2C and 2C+1, and
inside the tile the PEs are numbered by local row i and local column j (0 or
1), so PE (i,j) of the tile is PE (2R+i, 2C+j) of the array. This section
gives the rules at the tile's own pins, for a bench or a block that drives
one tile alone. The top level keeps every rule below and uses only part of
what they allow, as the last table shows.

Pins
~~~~

============================== ===== ===================================================
Pin                            Dir   Description
============================== ===== ===================================================
``clk``                        in    Core clock, from the tile's clock gate in the cluster
``rst``                        in    Core reset, active high
``noc_clk``                    in    NoC clock
``noc_rst``                    in    NoC reset, active high, synchronous to ``noc_clk``
``link_w_in[67:0]``            in    Row i (bits 34i+33 to 34i) into PE (i,0)
``link_w_out[67:0]``           out   Row i out of PE (i,0)
``link_e_in[67:0]``            in    Row i into PE (i,1)
``link_e_out[67:0]``           out   Row i out of PE (i,1)
``link_n_in[67:0]``            in    Column j (bits 34j+33 to 34j) into PE (0,j)
``link_n_out[67:0]``           out   Column j out of PE (0,j)
``link_s_in[67:0]``            in    Column j into PE (1,j)
``link_s_out[67:0]``           out   Column j out of PE (1,j)
``chain_in[49:0]``             in    Row i (bits 25i+24 to 25i) into PE (i,0)
``chain_out[49:0]``            out   Row i out of PE (i,1)
``res_in[71:0]``               in    Row i (bits 36i+35 to 36i) into PE (i,0)
``res_out[71:0]``              out   Row i out of PE (i,1)
``ctl_swap``                   in    Swap request
``ctl_slot[2:0]``              in    Slot of the swap
``ctl_active``                 in    The tile's mask bit for the swap
``ctl_drained``                out   No valid word inside the tile, no overrun waiting
``ctl_error[1:0]``             out   Overruns and pair errors of the four PEs
``noc_in[143:0]``              in    NoC slice of the tile's column
``noc_out[143:0]``             out   The same slice, one register later
``scan_en``                    in    Scan shift enable
``scan_in[4:0]``               in    Scan chain inputs, four on ``clk``, one on ``noc_clk``
``scan_out[4:0]``              out   Scan chain outputs, tied low in the RTL
============================== ===== ===================================================

Inside the tile, the east output of PE (i,0) feeds the west input of PE (i,1)
and the reverse, and the south output of PE (0,j) feeds the north input of PE
(1,j) and the reverse. These links cannot be seen at the pins.

Words
~~~~~

====== ====== =================================================================
Word   Bits   Fields
====== ====== =================================================================
Link   34     Valid (33), last (32), data (31 to 0)
Chain  25     Valid (24), slot (23 to 21), slice (20 and 19), hop count (18 to
              16), data (15 to 0)
Result 36     Valid (35), hop count (34 to 32), data (31 to 0)
====== ====== =================================================================

Only the valid bit of an invalid word is defined. The tile ignores every other
bit of an invalid input word. The other bits of an invalid output word can
hold anything, usually what the register held before, so a receiver must read
data, last and hop count only together with valid. The cluster does so: a PE
reads a word only with its valid, and the egress masks the hop count with it.

Edges
~~~~~

All rules count rising edges of the tile's ``clk``. In the cluster this is
the output of the tile's clock gate, so a closed gate removes edges and
changes nothing else. Inputs are sampled at an edge, and every output is a
register. A link word that a PE routes from an input pin to an output pin is
on the output at the next edge, as it would be sampled by the neighbouring
tile.

Hold at the pins
~~~~~~~~~~~~~~~~

Counted from the mean arrival of the pin's clock at the tile's registers, a
tile keeps and needs the following at every corner:

===================================================================== =====================================
Pins                                                                  Rule
===================================================================== =====================================
``link_*_out``, ``chain_out``, ``res_out``, ``scan_out``, ``noc_out`` change no earlier than 30 ps after it
``ctl_drained``, ``ctl_error``                                        change no earlier than it
``link_w_in``, ``link_e_in``, ``chain_in``, ``res_in``                must hold until 15 ps after it
``link_n_in``, ``link_s_in``                                          must hold until 7 ps after it
``scan_in``, ``noc_in``, ``noc_rst``                                  must hold until it
``rst``, ``ctl_swap``, ``ctl_slot``, ``ctl_active``, ``scan_en``      must hold until 30 ps before it
===================================================================== =====================================

The plan's Clocks section derives these from the spread of the tile clock
pins in the cluster.

Reset
~~~~~

``rst`` passes one pin register, so the PEs are reset at the edge after each
edge at which ``rst`` is high. One edge with ``rst`` high is enough. That is
the tile's share of the reset budget in the Resets section (the pin register
and one edge with every register in reset). With ``rst`` high at edges a to
b:

* every PE register is reset at edges a+1 to b+1. This empties the pipelines,
  switch outputs, delay lines, chain, pending and result registers, clears
  the accumulators and the valid bit of every slot, and leaves no slot active.
* input words sampled at edges a to b+1 have no effect after the reset. A link
  word sampled at edge a can still be forwarded, because the reset reaches the
  PEs one edge later.
* every output word is invalid from edge a+2 on until new input words arrive,
  and ``ctl_error`` is 0 from edge a+3 on.
* input words are taken again from edge b+2.

A slot counts as loaded again only once it has taken all three slices after
the reset (see Chains below). Its configuration bits and accumulator keep
their old values, as the Resets section says, but a slot that a lone slice-2
word makes valid after a reset has no defined configuration or accumulator
and must not be swapped to.

The NoC slice has its own reset and is not affected by ``rst``. A valid word
sampled on ``noc_in`` is on ``noc_out`` at the next ``noc_clk`` edge, with
the payload held as at the cluster's ports, except that a word sampled while
``noc_rst`` was set at the edge before never passes, and a word sampled at
the first edge of ``noc_rst`` may pass or not.

Swaps
~~~~~

``ctl_slot`` and ``ctl_active`` are read only at an edge at which
``ctl_swap`` is high, and ``ctl_swap`` is high at one edge per swap.
``ctl_slot`` must be below ``NUM_CONTEXTS``. With ``ctl_swap`` sampled at
edge s, the PEs' select register takes the slot at edge s+1, and link words
sampled from edge s+2 on are handled in the new context. These are cycles 1
to 3 of the swap timing table.

A swap must find the tile drained. ``ctl_drained`` must have been high at an
edge at least three edges after the last valid link input word, and no valid
link input word may arrive from that edge up to edge s+1. A swap may name a
slot from the fourth edge after the last chain word for that slot was
sampled.

At the swap, the old slot keeps its accumulator, so a later swap back resumes
its partial sums. A swap to the slot that is already selected, with
``ctl_active`` high before and at the swap, changes nothing. With
``ctl_active`` low at either swap it is a swap like any other, so the slot
keeps its accumulator and a later swap back with ``ctl_active`` high resumes
it. Each PE then works on the new slot if ``ctl_active`` is set and the
slot's valid bit is set in that PE. Otherwise the PE has no active slot. It
ignores its link inputs, sends no valid link word and issues nothing, while
its chain and result stages still pass words. A swap to a slot that was never
loaded since the reset is therefore legal at the pins and leaves every PE
without an active slot.

Chains
~~~~~~

A valid chain word on row i is for PE (i,0) if its hop count is 0 and for PE
(i,1) if it is 1. A word with a count of 2 to 7 passes both PEs and is on
``chain_out`` of the same row at the second edge after it is sampled, with
the count lowered by 2 and every other field unchanged. A word that a PE
takes never leaves the tile.

A taken word writes configuration bits 16k+15 to 16k of the named slot in its
PE, where k is the slice. Slice 0 also clears the slot's valid bit and sets
its accumulator to +0, and slice 2 sets the valid bit. Slices 1 and 2 leave
the accumulator alone. A taken word must name a slot below ``NUM_CONTEXTS``
and a slice below 3.

Words may come in any order and with any gaps, mixed over slots and PEs. A
slot is loaded once it has taken all three slices since the last reset, and
it is valid if its last slice-0 word was followed by a slice-2 word. The
cluster sends PE (i,1)'s three words before those of PE (i,0), each PE's in
the order 0, 1, 2. The tile takes other orders just as well, for example a
PE's own words before its neighbour's. A lone slice-2 word into a suspended
slot rewrites the slot's immediate, and the next swap back resumes the
slot's partial sums with the new immediate.

No taken word may name the selected slot while the tile is active, that is
after a swap with ``ctl_active`` high and until the next swap or reset. The
PEs read that slot's configuration at every edge, so a word could change it
in the middle of a reduction, or make the slot active before all its slices
are in. What the tile does then is undefined. The sequencer refuses a load
into the active slot, so the cluster never sends such a word.

Results
~~~~~~~

A valid word on ``res_in`` row i is on ``res_out`` row i at the second edge
after it is sampled, with the hop count raised by 2 and the data unchanged.
Its hop count must be at most 5. Result words pass whether or not the PEs
have an active slot. A finished sum joins the path with a hop count of 0, so
on ``res_out`` a sum of PE (i,1) has count 0 and a sum of PE (i,0) count 1.
The word from the west goes first and the sum waits in the pending register,
as described under Processing element.

Status
~~~~~~

``ctl_error`` reports overruns (bit 0) and pair errors (bit 1) of the four
PEs, and it stays 0 as long as none has occurred since the reset. Bit 0 is
high at one edge for each overrun. Up to four PEs can overrun at one edge, so
the tile queues overruns in a backlog of up to 255 and passes them on one an
edge. The sticky flags and the overrun count are kept at the top level.

``ctl_drained`` is high when none of the four PEs holds a valid word in its
delay lines, FMA stages, switch outputs, pending or result register, and the
overrun backlog is empty. It comes from a pin register and so follows the
PEs one edge late. After a burst of overruns it can therefore stay low for up
to about 256 edges after the PEs have drained.

Sequences outside the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster gives a tile only part of what these rules allow:

============================================ ============================ =================================
Pin sequence                                 Tile                         In the cluster
============================================ ============================ =================================
``rst`` high at one edge                     Resets every PE register     ``rst`` lasts several edges,
                                                                          because ``rst_n`` lasts at least
                                                                          6 cycles
Swap to a slot not loaded since the reset    No PE becomes active         The sequencer drops the swap
A PE's own chain words before its            Loaded as sent               Farthest PE first
neighbour's
Lone slice-1 or slice-2 word                 Rewrites 16 bits and keeps   Whole loads only
                                             the accumulator
Taken word naming the selected slot of an    Undefined                    The sequencer refuses the load
active tile
Data, last or hop count of an invalid word   Undefined                    Never read
============================================ ============================ =================================
