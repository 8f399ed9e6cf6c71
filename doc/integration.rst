Integration notes
=================

Jhelum-FSB is delivered as one flat hard block, ``jhelum_fsb``, of
268.272 x 167.670 um in ASAP7 without SLVT cells. It holds 117,901 logic
instances (83.5% of them RVT) and 24 ``fakeregfile_128x64`` SRAM macros, and
it runs ``clk`` at 952 ps and ``pclk`` at 10 ns. It sits behind the parser
at the west and streams to the storage writer at the east. The measured
figures on this page come from run r08, a build from a clean clone of commit
``19693ce``, and the hand-off views were written from that run's final
database, the engineering change stage ``8_eco``. Port behaviour, registers
and the stream format are in *Jhelum-FSB interface*, and the floorplan and
clocking are in *Jhelum-FSB specification*.

Status of run r08
-----------------

Run r08 did not pass sign-off, and its views must not go to the chip. Its
final netlist differs from the RTL in the next state of 233 registers and
from the synthesized netlist in 234, and the testbench fails on it at gate
level. The fault is in the layout. When the scan chains are restitched in
clock tree order, the input of each ``scan_out`` port buffer moves to the
new last flop of its chain, but these buffers also drive functional logic
that read the old last flop. For example, logic in ``u_cdc`` that read
``u_cdc.status_hold[5]`` now reads a bank register through the buffer of
``scan_out[6]``, which the sign-off command's crossing check reported as a
crossing with no entry. The DRC, LVS, electrical and slack checks of the
sign-off run passed, but the run was stopped before its clock check, so it
gave no clock latency or skew. The outline, pins, supply and keep-out below
do not depend on those nets, and the timing figures are to be taken again
from the first run that passes.

Outline and pins
----------------

The die spans (0, 0) to (268.272, 167.670) um and the core (3.564, 2.160) to
(264.708, 165.510) um. Signal pins lie on the west, north and east edges,
and the south edge has none. The positions below are pin centres from the
final DEF of run r08, in um along the edge from the south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position along the edge (um)
   * - West
     - M4
     - 320 ``desc_*`` inputs and ``desc_ready``
     - y 27.1 to 114.4
   * - East
     - M4
     - 258 ``sk_*`` outputs and ``sk_tready``
     - y 60.6 to 129.8, clear of the keep-out
   * - North, centre
     - M5
     - ``rst_n``, ``clk``, ``pclk``, ``presetn``, 1.2 um apart in that order
     - x 132.924, 134.124, 135.324, 136.524
   * - North, centre
     - M5
     - ``apb_*`` (47 inputs, 34 outputs), ``scan_en``, ``scan_in[15]``,
       ``scan_out[15]``
     - x 114.1 to 154.1 (a 40 um span on the centre line)
   * - North
     - M5
     - ``scan_in[0]`` to ``scan_in[14]`` and ``scan_out[0]`` to
       ``scan_out[14]``, each pair 1.2 um apart, west to east in chain order
     - x 11.7 to 256.6 (see Scan chains)

Every switching port has a buffer beside its pin (``BUFx2_ASAP7_75t_R`` on
inputs, ``BUFx4_ASAP7_75t_R`` on outputs), so the chip sees one small gate
at each pin. In the Liberty of run r08 a data input presents 0.7 to 1.5 fF,
``rst_n`` 3.7 fF, ``clk`` 15.0 to 15.5 fF and ``pclk`` 10.9 to 11.3 fF over
the three corners.

Supply
------

The block has one supply domain, ``VDD`` and ``VSS``, with no power switch.
Its grid runs from M1 and M2 rails through straps on M5 to M7 to two top
layers, which carry the supply pins:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of one net
     - ``VDD`` straps
     - ``VSS`` straps
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - 15, centres at y = 8.56 + 10.8k um
     - 16, centres at y = 3.16 + 10.8k um
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - 24, centres at x = 9.964 + 10.8k um
     - 25, centres at x = 4.564 + 10.8k um

``VDD`` and ``VSS`` straps alternate 5.4 um apart on both layers. In the LEF
both nets are pins (``USE POWER`` and ``USE GROUND``) whose port shapes are
every M8 and M9 strap, 39 shapes for ``VDD`` and 41 for ``VSS``, and M8 and
M9 have no obstruction, so the chip's grid can land on any strap. The DEF
gives the M9 straps alone as the pins.

The chip must connect both nets to every M9 strap. The drop analysis of the
layout assumes the supply at all of them, and the block was sized for 3% per
rail. After placement in run r08 it gave 0.88% on ``VDD`` and 0.52% on
``VSS`` at an estimated 0.231 W, with 5 mW stated for each SRAM. No signal
of the block uses M8 or M9, and a chip route that crosses the block on
those layers must keep to the spaces between the straps.

South-east keep-out
-------------------

The corner from (238.272, 0) to (268.272, 30.000) um, 30 x 30 um, is kept
free for the chip's process monitor. It holds no cell of the block (the rows
stop at its west edge and a placement blockage covers it) and no routing on
M1 to M4. The block's M5 to M9 straps and its M5 to M7 signal routes may
pass over it. The LEF carries the keep-out as an obstruction on M1, M2, M3
and M4, and the keep-out check of run r08 found nothing inside it in the
final DEF.

Clocks
------

``clk`` drives ``core_clk`` (952 ps) and ``pclk`` drives ``apb_clk``
(10 ns). The two come from unrelated sources, and the paths between them
goes through the configuration crossing, which is bounded at one core period
inside the block. Each clock has one tree from its pin at the north centre.
The constraints assume a ``BUFx4_ASAP7_75t_R`` driving each clock pin, and
30 ps of setup and 8 ps of hold uncertainty.

The port budgets count from the mean clock arrival at the block's registers,
so the chip's tree should treat each clock pin as a sink with that much
insertion delay. The latency to assume at the top is the arrival
at the register nearest the mean, counted from the input of the assumed
driver, and we give it as the midpoint of the early and late arrival. The
hand-off SDC of each corner holds both.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Latency to assume (ps)
     - Early to late at the reference register (ps)
     - Clock tree path in the Liberty, min to max (ps)
   * - ``core_clk``
     - SS
     - 333
     - 307.3 to 359.3
     - 237.5 to 334.2
   * - ``core_clk``
     - TT
     - 241
     - 222.5 to 260.0
     - 178.9 to 253.2
   * - ``core_clk``
     - FF
     - 191
     - 176.3 to 205.1
     - 143.8 to 207.9
   * - ``apb_clk``
     - SS
     - 115
     - 105.1 to 124.0
     - 80.5 to 90.7
   * - ``apb_clk``
     - TT
     - 83
     - 76.5 to 89.8
     - 62.5 to 70.4
   * - ``apb_clk``
     - FF
     - 66
     - 60.8 to 70.9
     - 52.2 to 58.9

All figures are from run r08 on the extracted parasitics of the final
layout. The early and late arrivals carry the 5% derates of the
constraints. The Liberty's clock tree path is counted from the pin itself,
for an edge with no transition and without the assumed driver, so its
figures are lower, and it covers every sink, so its range is wider. The
earliest sinks are the SRAM clock pins, which are clocked ahead of their
launch registers by design. After routing in run r08 that advance was
46.3 ps on average at SS and 23.3 ps at FF.

The clock tree stage of run r08 measured, on placement parasitics, the
``core_clk`` registers at 317.2 to 345.2 ps at SS (mean 329.5 ps behind
clock gates and 333.0 ps on the ungated branches) and 179.2 to 205.8 ps at
FF (means 189.4 and 194.5 ps). These agree with the routed figures above to
within a few picoseconds.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain (``u_core_reset_sync`` and
``u_apb_reset_sync``, both beside the pins at the north centre). These four
flops are the only ones with an asynchronous clear. The rest of the control
state is reset synchronously from the synchronizer outputs, and the payload
registers have no reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low time
     - Outputs forced low while it is low
   * - ``rst_n``
     - ``clk``
     - 4 cycles (3.81 ns)
     - ``desc_ready``, ``sk_tvalid``
   * - ``presetn``
     - ``pclk``
     - 4 cycles (40 ns)
     - ``apb_pready``

The chip drives them as follows:

#. Keep both clocks running. The synchronous resets need clock edges with
   the synchronizer output low, and the clock gates are held open during
   reset so that the gated registers see them.
#. Assert the reset at any time. The gated outputs fall at once, without
   waiting for an edge.
#. Hold it low for at least four cycles of its own clock.
#. Release it at any time. The synchronizer releases the internal reset at
   the second rising edge of its clock after the pin rises.

After ``presetn`` rises, ``apb_pready`` stays low until the APB domain's
internal reset is released, so the first access may see wait states. After
``rst_n`` rises, the core zeroes all buckets and loads the configuration
from the APB registers before ``desc_ready`` rises, which takes at least
128 cycles. Either reset may be used alone and in either order, and APB
accesses go on during a core reset. *Jhelum-FSB interface*, section Resets,
gives what each reset clears.

In the constraints, each reset pin has 952 ps from the pin to its two
synchronizer flops, and no hold check. Run r08 meets that bound with
850.6 ps to spare on ``rst_n`` and 938.0 ps on ``presetn`` at SS.

Port timing
-----------

The budgets below are those of the project's constraints. Each delay counts
from the mean clock arrival at the block's registers (see Clocks), and the
chip keeps the rest of the period. Every minimum delay is 0, so the chip
must not change an input before that arrival, nor expect an output to hold
past it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Driver
     - Load
   * - ``desc_*``
     - ``core_clk``
     - 380 ps
     - 380 ps
     - ``BUFx2_ASAP7_75t_R``
     - 2 fF
   * - ``sk_*``
     - ``core_clk``
     - 475 ps
     - 475 ps
     - ``BUFx4_ASAP7_75t_R``
     - 8 fF
   * - ``apb_*``
     - ``apb_clk``
     - 4,500 ps
     - 4,500 ps
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``scan_in[0..14]``, ``scan_out[0..14]``
     - ``core_clk``
     - 40% of the period
     - 40% of the period
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 40% of the period
     - 40% of the period
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF

40% of the period is 380.8 ps for ``core_clk`` and 4,000 ps for ``apb_clk``
in the functional mode, and 4,000 ps for both in shift. In the shift mode
the functional ports keep their functional budgets against the 10 ns
clocks. ``scan_en``, ``rst_n`` and ``presetn`` are driven by
``BUFx2_ASAP7_75t_R``. ``scan_en`` has no delay, because each mode holds it
constant, and the resets are covered in Resets.

The worst port slacks of run r08 in the functional mode, timed with the
hand-off SDC of each corner on the final layout, are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - ``desc_*`` inputs (320)
     - 165.0
     - 280.8
     - 350.1
     - 28.1
     - 14.8
     - 5.5
   * - ``desc_ready``
     - 122.2
     - 242.2
     - 310.2
     - 107.3
     - 70.0
     - 48.2
   * - ``sk_tready``
     - 53.7
     - 174.9
     - 237.2
     - 64.0
     - 37.8
     - 20.7
   * - ``sk_*`` outputs (258)
     - 71.5
     - 190.6
     - 249.5
     - 63.4
     - 38.7
     - 24.1
   * - ``apb_*`` inputs (47)
     - 4,140.1
     - 4,593.0
     - 4,848.4
     - 75.2
     - 48.3
     - 33.4
   * - ``apb_*`` outputs (34)
     - 5,091.3
     - 5,222.4
     - 5,296.8
     - 179.1
     - 117.2
     - 81.4
   * - ``scan_in[0..14]``
     - 170.8
     - 291.3
     - 358.7
     - 41.1
     - 26.0
     - 12.9
   * - ``scan_out[0..14]``
     - 104.9
     - 243.3
     - 317.9
     - 79.1
     - 46.5
     - 26.7
   * - ``scan_in[15]``
     - 5,815.9
     - 5,868.4
     - 5,896.7
     - 65.8
     - 36.9
     - 20.3
   * - ``scan_out[15]``
     - 5,733.3
     - 5,811.5
     - 5,854.7
     - 158.2
     - 103.4
     - 73.0

The tightest figure is hold on the descriptor inputs at FF (5.5 ps at
``desc_block_id[26]``), so the parser's outputs must not change before the
block's mean clock arrival, the zero of the budgets. In shift mode the hold
figures are the same, and the worst setup slack at SS is 5,599.6 ps on
``scan_in[0..14]`` and 5,533.7 ps on ``scan_out[0..14]``. Inside the block,
the layout tool's timer on the extracted wires of run r08 gave +39.0 ps of
setup at SS and +30.0 ps and +8.7 ps of hold at SS and FF.

The figures come from the port-slack comparison of ``make views``. For each
mode and corner it times each port twice, once with the project's
constraints and once with the hand-off SDC. In run r08, 697 ports are timed
for setup and 695 for hold in each of the six cases, and without
common-path credit the two agree at each port within 0.001 ps. With the
credit, the project's constraints gain up to 26.5 ps at SS, 19.5 ps at TT
and 18.2 ps at FF, all at output ports (see Known limits). The table above
is the hand-off SDC's, without that gain.

Scan chains
-----------

The block has 16 chains of 33,373 scan flops in all. Every flop is an SDFH
whose ``QN`` drives the next ``SI``, so the data inverts at each stage. No
chain mixes clocks, and the reset synchronizers are left out. The chains
were stitched by location after placement and restitched in clock tree order
once the tree was built, and the final layout uses the tree order. The
tree-order chain list of run r08 (``build/layout/scan_chains_tree.txt``)
names each flop in shift order and must be the one given to the test
program, not the placement-order list beside it. It lies with the layout,
not among the hand-off views, and the manifest does not cover it. The
polarity below is read from the run r08 netlist, counting the stages and the
inverters on the scan path.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk``
     - 2,196
     - 11.676
     - 12.876
     - same
   * - 1
     - ``clk``
     - 2,197
     - 29.100
     - 30.300
     - inverted
   * - 2
     - ``clk``
     - 2,196
     - 46.476
     - 47.676
     - same
   * - 3
     - ``clk``
     - 2,196
     - 63.900
     - 65.100
     - same
   * - 4
     - ``clk``
     - 2,197
     - 81.324
     - 82.524
     - inverted
   * - 5
     - ``clk``
     - 2,197
     - 98.700
     - 99.900
     - inverted
   * - 6
     - ``clk``
     - 2,196
     - 116.124
     - 117.324
     - same
   * - 7
     - ``clk``
     - 2,197
     - 140.748
     - 141.948
     - inverted
   * - 8
     - ``clk``
     - 2,197
     - 150.924
     - 152.124
     - inverted
   * - 9
     - ``clk``
     - 2,197
     - 168.348
     - 169.548
     - inverted
   * - 10
     - ``clk``
     - 2,196
     - 185.772
     - 186.972
     - same
   * - 11
     - ``clk``
     - 2,197
     - 203.196
     - 204.396
     - inverted
   * - 12
     - ``clk``
     - 2,196
     - 220.572
     - 221.772
     - same
   * - 13
     - ``clk``
     - 2,196
     - 237.996
     - 239.196
     - same
   * - 14
     - ``clk``
     - 2,197
     - 255.420
     - 256.620
     - inverted
   * - 15
     - ``pclk``
     - 425
     - 114.252
     - 146.124
     - inverted

To shift, hold ``scan_en`` high and both resets high, and run both clocks
at 10 ns. They stay two separate clocks, and the constraints of the shift
mode treat them as such. The longest chain needs 2,197 shifts, about
22 us at 10 ns. Capture in scan mode has no constraints and
has not been simulated (*Netlist checks*, section Scan shift).

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/views/``. Those of run r08 are:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``jhelum_fsb.gds``
     - The block with its standard cells. The SRAM is an empty placeholder
       cell, ``fakeregfile_128x64``, for the chip to fill.
   * - Abstract
     - ``jhelum_fsb.lef``
     - Pins, supply straps as pins, obstructions and the keep-out
   * - Timing models
     - ``jhelum_fsb.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - One corner each, functional mode
   * - Parasitics
     - ``jhelum_fsb.ss.spef``, ``.tt.spef``, ``.ff.spef``
     - The extracted wires of the final layout
   * - Netlist
     - ``jhelum_fsb.v``
     - Without taps and fill cells
   * - Constraints
     - ``sdc/jhelum_fsb.MODE.CORNER.sdc``
     - Six files, modes ``func`` and ``shift`` at SS, TT and FF
   * - Threshold voltage
     - ``jhelum_fsb.vt_instances.txt.gz``, ``jhelum_fsb.vt_summary.txt``
     - Each instance with its Vt, from the DEF and the GDS
   * - Reports
     - ``reports/port_slacks.txt``, ``reports/readback.CORNER.txt``
     - The port-slack comparison and the read-back of each corner
   * - Manifest
     - ``MANIFEST.txt``
     - Size and SHA-256 of each file, the commit and the database

The Vt summary of run r08 counts 98,437 RVT and 19,464 LVT logic instances
and no SLVT, with the same masters in the DEF and the GDS.

How the views were made
~~~~~~~~~~~~~~~~~~~~~~~

Each timing view comes from a session that loads the libraries of one corner
alone, because with several corners loaded a fast view would take the slow
corner's clock-to-output. One extraction serves all three corners.

The constraints are written back from a timing session of each mode and
corner after the tree. The project's constraints count port delays from a
register's clock arrival, and the written file would keep that register as a
reference. We replace each such delay with a number for that corner. A
maximum input delay becomes the budget plus the late arrival and a minimum
one the budget plus the early arrival, while an output delay becomes the
budget less the early arrival (maximum) or less the late arrival (minimum).
For example, at SS the reference register sees ``core_clk`` at
307.35 ps early and 359.26 ps late, so ``desc_valid`` gets
``set_input_delay -max 739.2613`` (380 + 359.26) and ``-min 307.3459``, and
``desc_ready`` gets ``set_output_delay -max 72.6541`` (380 - 307.35) and
``-min -359.2613``. Each file therefore serves one corner. Each
file is then timed again on the final layout and compared port by port with
the project's constraints, which gives the figures in Port timing.

The Liberty of each corner is written from the functional hand-off SDC of
that corner without its ``set_driving_cell`` lines, since the model would
otherwise count the chip's driver into each arc. The LEF starts from the
layout tool's abstract, and ``scripts/abstract_lef.py`` then makes every M8
and M9 strap a supply pin shape, takes the blanket obstruction off M8 and
M9, and adds the keep-out from the DEF. The LEF and each Liberty are then
read back with the kit's technology LEF, compared pin for pin (698 signal
pins in both in run r08), and timed through a wrapper netlist. The manifest
comes last and names commit ``19693ce`` and the checksum of the final
database.

Known limits
------------

* The SRAM has a typical Liberty view only, which all corners read. Every
  path into or out of a macro, in the block's timing and in the arcs of
  its Liberty, is an estimate, carried with a 10% derate in place of 5%.
  The power and static drop figures rest on a stated 5 mW for each SRAM,
  not on a model.
* The GDS holds no SRAM layout. The chip must place the SRAM layout in
  the 24 placeholder cells.
* The sign-off command runs the kit's DRC deck on 92 of the die's 459
  windows (in run r08 as in the runs before it), so the rest of the die has
  been checked against the router's own rules alone, which found no marker
  in run r08. Markers in the 17 rules that stock blocks break too are not
  judged (128,895 of them in run r08). ASAP7 has no antenna rules, so
  antennas have not been checked.
* The equivalence run has its control rule turned off, because with two
  clocks that rule gives no answer. Glitches on clocks and resets and the
  crossings between ``clk`` and ``pclk`` rest on the sign-off command's
  crossing check and on the testbench. Scan mode is not compared, and
  ``scan_out`` is left to the shift simulation.
* The three SPEF files are the same file, because ASAP7 has one set of
  extraction rules. The corners differ in their cell libraries only.
* The project's constraints earn common-path credit at output ports through
  the reference register of the mean-arrival procedure, up to 26.5 ps at SS
  in run r08 in the layout tool's timer. The hand-off SDC has no reference
  register and so no such credit, and the chip sees the smaller slack.
* The Liberty is written for the functional mode only, and it leaves out
  exceptions with ``-through`` or ``-to``, which may make it too tight. In
  the constraints those are the bounds on the clock crossing. Shift timing
  at the top needs the shift SDC with the netlist and the SPEF.
* Each Liberty arc appears twice, with the early times in the group that
  has an ``sdf_cond`` and the late ones in the other. The LEF and the
  Liberty were read back only by the layout tool that wrote them, and the
  read-back times the model with zero port delays, so it shows that the
  views load and agree, not that the chip's budgets are met.
* The LEF's blanket obstruction on M1 to M7 covers the whole die, the
  keep-out included. A chip flow that places the process monitor in the
  keep-out must open that corner of the abstract itself.
* ``scan_en`` is constant in both modes (0 in ``func``, 1 in ``shift``), so
  no setup or hold is checked from its pin. Its buffer tree was repaired for
  slew and load, and the tester must settle it well before the first shift
  edge.
