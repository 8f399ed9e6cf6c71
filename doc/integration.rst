Integration notes
=================

Jhelum-FSB is delivered as one flat hard block, ``jhelum_fsb``, of
268.272 x 167.670 um in ASAP7 without SLVT cells. It holds 117,535 placed
logic instances (85.03% of them RVT and the rest LVT) and 24
``fakeregfile_128x64`` SRAM macros, and it runs ``clk`` at 952 ps and
``pclk`` at 10 ns. It sits behind the parser at the west and streams to the
storage writer at the east. Port behaviour, registers and the stream format
are in *Jhelum-FSB interface*, and the floorplan and clocking are in
*Jhelum-FSB specification*.

Release 1.0 is commit ``d380a6b`` (see *Jhelum-FSB release 1.0*). It was
built and judged in run r10, ``make release`` from a clean clone, in which
sign-off passed under the release bars (29 checks) and every check of the
project's own passed. The hand-off views were written from that run's final
database, the engineering change stage ``8_eco``, and the measured figures on
this page all come from run r10.

Outline and pins
----------------

The die spans (0, 0) to (268.272, 167.670) um and the core (3.564, 2.160) to
(264.708, 165.510) um. Signal pins lie on the west, north and east edges,
and the south edge has none. The positions below are pin centres from the
final DEF of run r10, in um along the edge from the south-west corner.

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
     - x 114.2 to 154.1 (a 40 um span on the centre line)
   * - North
     - M5
     - ``scan_in[0]`` to ``scan_in[14]`` and ``scan_out[0]`` to
       ``scan_out[14]``, each pair 1.2 um apart, west to east in chain order
     - x 11.7 to 256.6 (see Scan chains)

Every switching port has a buffer beside its pin, so the chip sees one gate
at each pin. In the netlist of run r10 this is a
``BUFx2_ASAP7_75t_R`` on the inputs and a ``BUFx4_ASAP7_75t_R`` on the
outputs, with a few exceptions. Timing repair put a ``BUFx4_ASAP7_75t_R`` on
``apb_pwdata[2]`` to ``apb_pwdata[7]`` and a ``BUFx3_ASAP7_75t_R`` on
``apb_pwdata[8]``, ``rst_n`` has a ``BUFx2_ASAP7_75t_L``, ``scan_out[15]``
is driven by a ``BUFx2_ASAP7_75t_R``, and ``clk`` and ``pclk`` go straight
to the ``BUFx16f_ASAP7_75t_L`` at the root of their trees. In the Liberty of
run r10 a data input presents 0.7 to 1.5 fF over the three corners, except
``apb_pwdata`` bits 3, 4, 5, 27 and 29 at 1.8 to 3.1 fF. ``rst_n`` presents
3.3 to 3.4 fF, ``clk`` 15.1 to 15.6 fF and ``pclk`` 10.5 to 11.0 fF.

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
of run r10 both nets are pins (``USE POWER`` and ``USE GROUND``) whose port
shapes are all the M8 and M9 straps, 39 shapes for ``VDD`` and 41 for
``VSS``, and M8 and M9 have no obstruction, so the chip's grid can land on
any strap. The DEF gives the M9 straps alone as the pins. No signal of the
block uses M8 or M9, and a chip route that crosses the block on those
layers must keep to the spaces between the straps.

The chip must connect both nets to every M9 strap, because the drop
analysis assumes the supply at all of them. The block was sized for 3% per
rail. The sign-off command's static analysis of run r10, with ideal supplies
at the 24 ``VDD`` and 25 ``VSS`` straps on M9, gave 1.11% (7.8 mV) on
``VDD`` and 0.84% (5.9 mV) on ``VSS`` at 294.7 mW, the power of the workload
test at TT. Of that power, 259.0 mW is in the SRAMs, and it is only what
their typical Liberty view and a stated 5 mW for each SRAM give (see Known
limits).

South-east keep-out
-------------------

The corner from (238.272, 0) to (268.272, 30.000) um, 30 x 30 um, is kept
free for the chip's process monitor. It holds no cell of the block (the rows
stop at its west edge and a placement blockage covers it) and no routing on
M1 to M4. The block's M5 to M9 straps and its M5 to M7 signal routes may
pass over it. The LEF carries the keep-out as an obstruction on M1, M2, M3
and M4, and the keep-out check of run r10 found nothing inside it in the
final DEF.

Clocks
------

``clk`` drives ``core_clk`` (952 ps) and ``pclk`` drives ``apb_clk``
(10 ns). The two come from unrelated sources, and the paths between them go
through the configuration crossing, which is bounded at one core period
inside the block. Each clock has one tree from its pin at the north centre.
The constraints assume a ``BUFx4_ASAP7_75t_R`` driving each clock pin, and
30 ps of setup and 8 ps of hold uncertainty.

The port budgets count from the mean clock arrival at the block's registers,
so the chip's tree should treat each clock pin as a sink with that much
insertion delay. The latency to assume at the top is the arrival at the
register nearest the mean (the reference register), counted from the input
of the assumed driver, and we give it as the midpoint of the early and late
arrival. The hand-off SDC of each corner holds both.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Latency to assume (ps)
     - Early to late at the reference register (ps)
     - Sign-off mean arrival (ps)
     - Sign-off port skew (ps)
     - Clock tree path in the Liberty, min to max (ps)
   * - ``core_clk``
     - SS
     - 331
     - 305.4 to 357.5
     - 331.2
     - 14.6
     - 233.2 to 324.9
   * - ``core_clk``
     - TT
     - 240
     - 221.0 to 258.7
     - 240.1
     - 12.3
     - 174.1 to 244.5
   * - ``core_clk``
     - FF
     - 189
     - 176.3 to 202.5
     - 190.4
     - 11.1
     - 140.9 to 199.9
   * - ``apb_clk``
     - SS
     - 114
     - 104.2 to 123.0
     - 118.4
     - 1.4
     - 80.9 to 88.7
   * - ``apb_clk``
     - TT
     - 83
     - 75.9 to 89.2
     - 85.9
     - 1.3
     - 62.6 to 68.9
   * - ``apb_clk``
     - FF
     - 65
     - 60.3 to 70.5
     - 67.9
     - 1.3
     - 52.2 to 57.5

All figures are from run r10 on the extracted parasitics of the final
layout. The early and late arrivals carry the 5% derates of the
constraints. The sign-off command's clock check takes the mean arrival over
the registers that the ports reach (614 on ``core_clk`` and 212 on
``apb_clk``), and its port skew is the largest distance of one of them from
that mean, against a limit of 47.6 ps for ``core_clk`` in the functional
mode and 500 ps otherwise. Its mean agrees with the reference register
within about 1 ps on ``core_clk`` and lies 2.5 to 4.8 ps later on
``apb_clk``. The sign-off command also reports a clock slew of 32.3 ps at TT
(60 ps allowed) and a clock skew of 39.6 ps for the block, a single figure
that is not given by clock or corner.

The Liberty's clock tree path is counted from the pin itself, for a rising
edge with no transition and without the assumed driver, so its figures are
lower, and it covers all sinks, so its range is wider. The earliest sinks
are the SRAM clock pins, which are clocked ahead of their launch registers
by design. In the final layout of run r10 that advance was 46.7 ps on
average at SS (34.3 to 55.3 ps) and 23.6 ps at FF (12.9 to 31.7 ps).

The clock tree stage of run r10 measured, on placement parasitics, the
``core_clk`` registers at 317.1 to 345.1 ps at SS (mean 329.2 ps behind
clock gates and 332.9 ps on the ungated branches) and 179.1 to 206.0 ps at
FF (means 189.2 and 194.4 ps). These agree with the routed figures above to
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
synchronizer flops, and no hold check. In run r10 the layout tool's timer
gave 857.6 ps to spare on ``rst_n`` and 938.1 ps on ``presetn`` at SS, and
the sign-off command's recovery check gave 859.9 ps on ``rst_n``.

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

The worst port slacks of run r10 in the functional mode, timed by the
layout tool's timer with the hand-off SDC of each corner on the final
layout, are:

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
     - 178.9
     - 288.6
     - 356.5
     - 51.8
     - 30.3
     - 17.7
   * - ``desc_ready``
     - 68.0
     - 210.9
     - 292.4
     - 91.7
     - 60.2
     - 43.8
   * - ``sk_tready``
     - 33.2
     - 164.4
     - 232.2
     - 61.8
     - 36.5
     - 23.5
   * - ``sk_*`` outputs (258)
     - 50.8
     - 171.7
     - 241.9
     - 59.4
     - 35.2
     - 22.3
   * - ``apb_*`` inputs (47)
     - 4,156.5
     - 4,602.1
     - 4,854.4
     - 72.8
     - 48.1
     - 34.1
   * - ``apb_*`` outputs (34)
     - 5,082.6
     - 5,215.6
     - 5,291.1
     - 178.8
     - 117.3
     - 81.9
   * - ``scan_in[0..14]``
     - 201.8
     - 303.6
     - 366.1
     - 49.1
     - 29.5
     - 17.1
   * - ``scan_out[0..14]``
     - 126.2
     - 259.1
     - 327.6
     - 66.8
     - 38.4
     - 22.5
   * - ``scan_in[15]``
     - 5,813.4
     - 5,866.5
     - 5,895.2
     - 68.5
     - 38.6
     - 21.8
   * - ``scan_out[15]``
     - 5,720.0
     - 5,804.2
     - 5,850.9
     - 166.8
     - 108.0
     - 75.6

The tightest figures are setup on ``sk_tready`` at SS (33.2 ps) and hold on
the scan and descriptor inputs at FF (17.1 ps at ``scan_in[13]`` and
17.7 ps at ``desc_block_id[26]``). The parser's outputs must therefore not
change before the block's mean clock arrival, the zero of the budgets. In
shift mode the hold figures are the same, and the worst setup slack at SS is
5,630.6 ps on ``scan_in[0..14]`` and 5,555.0 ps on ``scan_out[0..14]``.

Inside the block, the sign-off command gave +38.3 ps of setup at SS and
+34.6, +21.8 and +5.4 ps of hold at SS, TT and FF. The layout tool's timer,
which gave the port figures above, is more pessimistic on setup at SS. It
gave +25.7 ps at the same endpoint, with +36.1 ps and +7.8 ps of hold at SS
and FF. We have not traced the difference between the two timers, and the
release rests on the sign-off figures.

The port figures come from the port-slack comparison of ``make views``. For
each mode and corner it times each port twice, once with the project's
constraints and once with the hand-off SDC. In run r10, 697 ports are timed
for setup and 695 for hold in each of the six cases, and without common-path
credit the two agree at each port within 0.001 ps. With the credit, the
project's constraints gain up to 31.3 ps at SS, 23.0 ps at TT and 10.9 ps at
FF, all at output ports and the most at a ``scan_out`` port (see Known
limits). The table above is the hand-off SDC's, without that gain.

Scan chains
-----------

The block has 16 chains of 33,373 scan flops in all. Each flop is an SDFH
whose ``QN`` drives the next ``SI``, so the data inverts at each stage. No
chain mixes clocks, and the reset synchronizers are left out. The chains
were stitched by location after placement and restitched in clock tree order
once the tree was built, and the final layout uses the tree order. The
tree-order chain list of run r10 (``build/layout/scan_chains_tree.txt``)
names each flop in shift order and must be the one given to the test
program, not the placement-order list beside it. It lies with the layout,
not among the hand-off views, and the manifest does not cover it. The
polarity below was read from the run r10 netlist by the scan shift check,
which counts the stages and the inverters on the scan path.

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
22 us at 10 ns. In run r10 the scan shift check simulated shifting through
all 16 chains of the final netlist with no mismatch. Capture in scan mode
has no constraints and has not been simulated (*Netlist checks*, section
Scan shift).

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/views/``. Those of run r10 are:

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

The Vt summary of run r10 counts 99,937 RVT and 17,598 LVT logic instances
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
For example, at SS in run r10 the reference register sees ``core_clk`` at
305.36 ps early and 357.52 ps late, so ``desc_valid`` gets
``set_input_delay -max 737.5211`` (380 + 357.52) and ``-min 305.3625``, and
``desc_ready`` gets ``set_output_delay -max 74.6375`` (380 - 305.36) and
``-min -357.5211``. Each file therefore serves one corner. Each file is then
timed again on the final layout and compared port by port with the project's
constraints, which gives the figures in Port timing.

The Liberty of each corner is written from the functional hand-off SDC of
that corner without its ``set_driving_cell`` lines, since the model would
otherwise count the chip's driver into each arc. The LEF starts from the
layout tool's abstract, and ``scripts/abstract_lef.py`` then makes each M8
and M9 strap a supply pin shape, takes the blanket obstruction off M8 and
M9, and adds the keep-out from the DEF. The LEF and each Liberty are then
read back with the kit's technology LEF, compared pin for pin (698 signal
pins in both in run r10), and timed through a wrapper netlist. The manifest
comes last and names commit ``d380a6b`` and the checksum of the final
database.

Every output is held to a transition of 80 ps at its pin, at every corner
and in both modes (*Jhelum-FSB specification*, section Output slew). The
hand-off SDC carries it as ``set_max_transition`` on each output port, and
each Liberty as ``max_transition`` on each output pin, in place of the
320 ps that the model writer takes from the cell behind the pin, so the
chip's timer checks it at the chip's own load. The views of run r10 predate
the limit. On a layout rebuilt with it, which is not yet a release run, the
largest output slew was 48.0 ps at SS (``apb_prdata[28]``), 31.1 ps at TT
and 24.5 ps at FF.

Known limits
------------

* The SRAM has a typical Liberty view only, which all corners read. Every
  path into or out of a macro, in the block's timing and in the arcs of
  its Liberty, is an estimate, carried with a 10% derate in place of 5%.
  The power and static drop figures rest on what that view and a stated
  5 mW for each SRAM give, not on a model of the SRAM, and the switching
  activity comes from a simulation without cell delays, so glitch power is
  left out.
* The GDS holds no SRAM layout. The chip must place the SRAM layout in
  the 24 placeholder cells.
* The sign-off command runs the kit's DRC deck on 92 of the die's 459
  windows (in run r10 as in the runs before it), so the rest of the die has
  been checked against the router's own rules alone, which found no marker
  in run r10. Markers in the 17 rules that stock blocks break too are not
  judged (126,990 of them in run r10).
* Antennas have not been checked. The sign-off run lists its antenna check
  as not applicable, because the kit's technology LEF has no antenna rules.
  The layout's own antenna check runs after global and after detailed
  routing, but with no rules in the LEF it has nothing to measure and
  reports nothing (its reports of run r10 are empty), so it covers nothing
  in place of the sign-off check. The chip's top level must check antennas
  on the nets that cross the block edge with its own deck, if it has one.
  Note that the block's LEF gives no antenna areas on its pins, since the
  kit's cell LEFs give none either.
* The equivalence runs have their control rule turned off, because with two
  clocks that rule gives no answer. Glitches on clocks and resets and the
  crossings between ``clk`` and ``pclk`` rest on the sign-off command's
  crossing check and on the testbench. Scan mode is not compared, and
  ``scan_out`` is left to the shift simulation.
* In run r10 the sign-off command proved the final netlist equal to the
  synthesized one at all 33,377 registers, but against the RTL it proved
  33,255 registers' next states. The other 122 (the ``terms_bucket`` and
  ``terms_fingerprint`` registers of ``u_front.u_hash``) rest on 64 random
  runs of 20,000 cycles, which showed no difference. The project's own
  equivalence run proved the final layout equal to the RTL.
* The three SPEF files are the same file, because ASAP7 has one set of
  extraction rules. The corners differ in their cell libraries only.
* The project's constraints earn common-path credit at output ports through
  the reference register of the mean-arrival procedure, up to 31.3 ps at SS
  in run r10 (at ``scan_out[13]``) in the layout tool's timer. The hand-off
  SDC has no reference register and so no such credit, and the chip sees
  the smaller slack.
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
