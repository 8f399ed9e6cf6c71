Netlist checks
==============

Three checks follow the netlist from synthesis to the end of the layout.
Each is a make target that fails when it cannot run: a missing netlist,
checkpoint or chain list, an unparsed chain line, a crash or an undecided
proof is never a pass. Tool names and options are in ``tools/README.rst``.

Equivalence
-----------

``make equiv`` proves the newest netlist of the flow equal to the RTL and
prints which one it took: the latest layout checkpoint after scan stitching
(placed, clock tree, routed, finished or engineering change), written out as
Verilog without taps and fill, or else the synthesized netlist. The claim is
one-way: every power-up of the netlist behaves as some power-up of the RTL,
with registers matched freely and the 24 SRAM macros and the clock gate
cells compared at their pins.

Three things are left out and stay unchecked by this target:

* Glitches on clocks and resets, and the crossings between ``clk`` and
  ``pclk``. With two clocks the equivalence checker's rule on control
  signals gives no answer, so it is turned off.
* Scan mode. In a netlist with scan flops, ``scan_en`` is held at 0.
* ``scan_out``, which is taken off both sides of a netlist with scan flops.
  The scan path is checked by the shift simulation below.

The synthesized, placed, clock-tree, routed and engineering change netlists
were each proved equal in about 35 s with 4 threads.

Four-state reset check
----------------------

``make fourstate`` simulates the RTL, the synthesized netlist and the
netlist of the newest layout checkpoint after scan stitching in four states
from an all-X start (``tests/fourstate/fourstate_tb.sv``). The layout's
netlist is written without taps and fill, as for the equivalence check, and
carries what synthesis does not: the scan muxes, the clock tree, the repair
and hold buffers and, in an engineering change, its new or rewired cells. Both
resets are held for their minimum of four cycles of their own clock and
released with every input idle. From three cycles after each synchronizer
releases, ``desc_ready``, ``sk_tvalid``, ``sk_tlast``, ``apb_pready`` and
``apb_pslverr`` must be 0 or 1 at every sample, through the initialization
pass and 300 cycles past it. ``desc_ready`` must rise no earlier than 128
cycles after the core reset release and then stay high; it rises after 140
in every run. While a reset is asserted, the outputs gated by its
synchronizer must be 0 from the first clock edge.

Run r30 ran the layout's netlist of the final databases of release 1.1,
release 1.2, ECO 2 and ECO 3 (release 1.3), each with the bench of its own
patched copy, and all four passed with no X sample. The check fails on a
bad input: with the ``D`` pin of the drain's ``out_valid`` flop in ECO 3's
netlist tied to its own ``QN``, so that the flop loses its synchronous
reset, it reported 434 failures, the first an X on ``sk_tvalid`` 25 core
cycles after the release. Cutting only the reset input of the NOR2 gate
that drives ``sk_tvalid`` was not seen, since the flop behind it is reset
and the gate's output is already 0 while the reset is held.

The check keeps the inputs idle, so it says nothing of X on data outputs or
of X that traffic would carry from the unreset payload registers.

Scan shift
----------

``make scan-shift`` simulates shift mode on the stitched netlist of the
newest layout checkpoint: ``scan_en`` high, both clocks at 10 ns with
``pclk`` 2 ns behind ``clk``, and a pseudo-random sequence shifted into all
16 chains. Each ``scan_out`` must show its ``scan_in`` exactly the chain's
length later, with the chain's polarity, and still X one edge before. The
lengths come from the chain list of the checkpoint:
``build/layout/scan_chains.txt`` (by location) for the placed design and
``build/layout/scan_chains_tree.txt`` (tree order) from the tree on. The
polarity is the parity of the inverting stages (every scan flop leaves by
QN) and of the inverters on the scan paths, as
``scripts/scan_bench.py`` reads them from the netlist. A chain that passed
from a ``clk`` flop to a ``pclk`` flop would race through that stage and
show up one bit short.

Capture in scan mode and the timing of the scan paths are not simulated.
