Integration notes
=================

The cluster is delivered as a hard macro, and ``make handoff`` collects it in
``build/handoff``: the GDS with the tiles merged, the abstract LEF, timing
models at SS, TT and FF (each written in a session of its own corner), the
final netlists and SPEF of the cluster and of the tile, the two SDCs and a
SHA256SUMS file. This page lists what the chip must provide around it.

Clocks and resets
-----------------

=============== ===========================================================
Signal          Requirement
=============== ===========================================================
``clk``         800 MHz, enters on the west edge
``noc_clk``     1.0 GHz, asynchronous to ``clk``, enters on the north edge
``rst_n``       Asynchronous, low for at least 6 ``clk`` cycles
``noc_rst_n``   Synchronous to ``noc_clk``, low for at least 2 cycles
=============== ===========================================================

Both clocks must be running while their reset is asserted. During scan shift
both clock ports carry the 100 MHz shift clocks and ``scan_en`` is high.

Port timing
-----------

The core ports count from the mean clock arrival at the top's registers.
Core-clock inputs may arrive up to 450 ps after that edge and core-clock
outputs are valid 550 ps before the next one. Every NoC register sits in a
tile, so a NoC port counts from the clock's arrival at the ``noc_clk`` pin of
the tile that it enters or leaves, in functional and in shift mode. NoC
inputs may arrive 500 ps after that edge, and NoC outputs are valid 450 ps
before the next one. Every port is timed with a BUFx4 driver and a 5 fF load.
The timing models carry these references, so the chip's timer sees them as
delays from the ``clk`` and ``noc_clk`` pins.

Placement at the chip
---------------------

The NoC slices must line up with the bus above and below the cluster: slice c
enters at the north edge over tile column c and leaves at the south edge at the
same x. The ingress AXI4-Stream port is on the west edge and the egress port on
the east edge.

Power
-----

The cluster's grid ends on M9 and is meant to be fed by a bump array at 50 um
pitch with VDD and VSS alternating. The static IR drop budget inside the
macro is 0.4% in the tile and 2.0% at the top at ``peak`` power, which uses
up the 3% limit at 1.25 times ``peak`` power and leaves the chip's own grid
nothing. The release run measured 0.33% and 0.82%, measured from ideal
supplies on the macro's M9 pins.

Memory test
-----------

``mbist_start`` may only be raised while no library write or load is running.
The test leaves the context library cleared, so every set must be written
again afterwards.
