Integration notes
=================

Jhelum-FSB is delivered as one flat hard block, ``jhelum_fsb``, of
268.272 x 167.670 um in ASAP7 without SLVT cells. It holds 123,357 placed
logic instances (92.25% of them RVT and the rest LVT) and 24
``fakeregfile_128x64`` SRAM macros, and it runs ``clk`` at 952 ps and
``pclk`` at 10 ns. It sits behind the parser at the west and streams to the
storage writer at the east. Port behaviour, registers and the stream format
are in *Jhelum-FSB interface*, and the floorplan and clocking are in
*Jhelum-FSB specification*. This page covers release 1.1, which is commit
``b227927``.

The views of release 1.1 come from run r16, ``make release`` from a clean
clone of that commit. Its commit differs from that of run r15 (``make
signoff`` of commit ``be1572f``) only in documents, the floorplan check and
the sign-off record, and the flow repeats exactly at a fixed thread count:
run r16's final DEF is byte for byte run r15's. The measured figures on
this page are run r15's. They were read from its final database, the
engineering change stage ``8_eco``, from its layout reports, from the views
that ``make views`` wrote from that database and from its sign-off run.
Release 1.0 (run r10) is described in *Jhelum-FSB releases*.

The sign-off command passed on run r15, with 28 checks passed and 6 not
applicable, and under the release bars in run r16 it ended ``SIGNOFF PASS`` with 29 checks passed and every own check passed. The project's own checks that follow it passed in
run r15 except the floorplan check, which read the starting utilization of
59.22% as a miss against 62%. The outline was fixed at RTL freeze on
release 1.0's netlist, and release 1.1's netlist of the same RTL has less
cell area after the scan swap (18,519 um2 against 19,708 um2), so it starts
below 62% in that outline. The check now holds a pinned outline's starting
utilization to at most the target. Run r13, the first whole run of release
1.1, had stopped at the sign-off command's structure check, on the netlist
form of outputs that also feed logic (see Outline and pins).

ECO 1 (release 1.2)
-------------------

ECO 1 adds one read-only status register, ``HOLD_CYCLES`` at ``0x00C``, and
sets ``STATUS`` bit 2 once the status has been refreshed after the APB
reset, which tells a release 1.2 block from a release 1.1 block by read data
(*Jhelum-FSB interface*, sections Registers, Hold count and Releases). The
ports, pins, outline and pin order are those of release 1.1, and sign-off's
frozen check holds them unchanged, together with every start cell's place
and the clock tree apart from its new sinks. Release 1.2 is this change,
built by ``make release`` in run r21 at commit ``a6c689b``. The figures
below are from the change's database (final DEF sha256
``176c2958...d31d49``, the same in runs r20 and r21) and from its views,
which ``make eco1-views`` writes into ``build/eco1/views``.

The views change as follows. The GDS, netlist, parasitics, timing models and
Vt listing are written again from the change's database. The abstract has
the same pins, straps and obstructions. The timing models have the same
pins and arcs, with new figures. The constraints by mode and corner have
the same ports and budgets, and their port delays follow the change's clock
arrivals (at SS the reference register of the views sees ``core_clk`` at
301.34 ps early and 355.34 ps late).

Every port meets its budget under the hand-off SDC at SS, TT and FF in both
modes (``build/eco1/views/reports/port_budgets.txt``). In release 1.1,
``sk_tvalid`` had -7.2 ps of setup at SS under it. The change's port stage
swapped one buffer on that path back to LVT, which gives it +25.0 ps. The
worst slack of each port group in mode ``func``, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
     - Worst setup at SS
   * - ``desc_*`` (inputs)
     - 184.1
     - 58.3
     - 301.3
     - 31.0
     - 365.5
     - 16.3
     - ``desc_valid``
   * - ``desc_*`` (outputs)
     - 64.8
     - 168.5
     - 204.5
     - 106.1
     - 286.6
     - 70.8
     - ``desc_ready``
   * - ``sk_*`` (inputs)
     - 12.2
     - 102.1
     - 147.4
     - 58.2
     - 223.3
     - 35.1
     - ``sk_tready``
   * - ``sk_*`` (outputs)
     - 25.0
     - 93.4
     - 150.3
     - 59.4
     - 226.1
     - 38.9
     - ``sk_tvalid``
   * - ``apb_*`` (inputs)
     - 3,947.4
     - 85.8
     - 4,458.7
     - 55.0
     - 4,743.4
     - 35.8
     - ``apb_paddr[0]``
   * - ``apb_*`` (outputs)
     - 5,026.7
     - 188.8
     - 5,180.9
     - 124.3
     - 5,268.5
     - 85.5
     - ``apb_pready``
   * - ``scan_in[*]`` (inputs)
     - 186.6
     - 38.1
     - 299.1
     - 21.5
     - 366.0
     - 11.7
     - ``scan_in[2]``
   * - ``scan_out[*]`` (outputs)
     - 37.9
     - 83.6
     - 202.4
     - 49.4
     - 297.3
     - 31.4
     - ``scan_out[0]``
   * - ``rst_n`` (inputs)
     - 803.6
     - untimed
     - 856.1
     - untimed
     - 883.4
     - untimed
     - ``rst_n``
   * - ``presetn`` (inputs)
     - 948.0
     - untimed
     - 948.9
     - untimed
     - 948.6
     - untimed
     - ``presetn``

In mode ``shift`` the worst port setup slack is 803.6 ps at SS
(``rst_n``), and the hold slacks are those of mode ``func``. The port
report (``build/eco1/views/reports/port_budgets.txt``) also has rows for
the clock ports ``clk`` and ``pclk``, which are no port budgets: a clock
port's slack is that of the worst register path that its clock reaches,
timed with the views' own extraction. They read +1.5 ps at SS in ``func``
(``clk``, where sign-off gives the block +16.2 ps) and +268.1 ps in
``shift`` (``pclk``). The largest output slew at SS is 47.5 ps
(``sk_tdata[99]``), under the 80 ps limit, which the read-back of each
corner checks.

ECO 2 and ECO 3 (release 1.3)
-----------------------------

Release 1.3 is release 1.2 with two more changes. ECO 2 places 276 spare
cells in free sites of release 1.2's database, and its base layers are the
ones that go to mask. ECO 3 then rewires 19 of those spares on the metal and
via layers alone, so the base layers of release 1.3 are ECO 2's, byte for
byte. The ports, pins, outline and pin order are release 1.2's.

What software sees (*Jhelum-FSB interface*, sections Registers,
Configuration, Writer stall flag and Releases):

- ``STATUS`` bit 3 is the writer stall flag. It is set by the first cycle
  of ``clk`` with ``sk_tvalid`` high and ``sk_tready`` low, and only a core
  reset clears it.
- ``STATUS`` bit 4 reads 1 on release 1.3 once the first transfer after
  the APB reset has landed, as bit 2 does. Software reads ``STATUS`` until
  bit 0 is 1, and then bit 4 tells release 1.3 from earlier releases.
- ``THRESHOLD_LOW`` resets to ``0x00001000`` (4,096 bytes), and the core's
  own reset copy of the configuration holds the same value, so every block
  admits flows above 4,096 bytes until software writes another threshold.
  Software that wants release 1.2's admission writes 0 while ``rst_n`` is
  still low.

The views change as follows. The GDS, netlist, parasitics, timing models
and Vt listing are written again from ECO 3's database, whose views are
``make eco3-views`` under ``build/eco3/views``. The abstract has the same
pins, straps and obstructions. The timing models have the same pins and
arcs, with new figures. The netlist holds the spares under their own names
(``spare_*``), the used ones with their new connections, and the three used
flops keep their spare names where synthesis names them
``u_drain.writer_stalled``, ``u_cdc.status_hold[66]`` and
``u_cdc.status_apb[66]``. Three scan chains grow by one flop (chains 5, 14
and 15), so a tester's shift count for those chains grows by one.

Under the hand-off SDC of ECO 3's views every port meets its budget at SS,
TT and FF in both modes (``make eco3-views``,
``build/eco3/views/reports/port_budgets.txt``, run r27): the worst setup
is +1.3 ps at SS in ``func`` inside the block, on the ``sk_tready`` cone
(ECO 2's views: +0.6 ps). At the ports, ``sk_tready`` has +5.6 ps (ECO 2:
+7.4 ps) and ``sk_tvalid`` +22.9 ps (ECO 2: +24.0 ps), which now carries the
stall flag's read of ``out_valid``. The largest output slew at SS is 47.4 ps (``sk_tdata[99]``).

Spares for the next metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare carries the prefix ``spare_`` and the name of its group, is
``dont_touch``, and has its inputs tied low by the group's ``TIELO`` cells
(at most 8 pins a tie cell) and its output open. The spare flops
(``SDFHx1``) are clocked on an ungated leaf of their clock with ``D``, ``SI``
and ``SE`` tied low and stay out of the scan chains until a change uses
them. The spare clock gates (``ICGx1``) have their clock and enables tied
low. The full list with masters is ``build/eco2/layout/eco2_spares.txt``,
and the used ones, with the function each serves, are
``build/eco3/layout/eco3_used.txt`` and ``build/eco4/layout/eco4_used.txt``.

.. list-table::
   :header-rows: 1

   * - Group
     - Place (um)
     - Flops
     - Gates and other cells
     - Used by ECO 3
     - Used by ECO 4
   * - ``apb``
     - 98.2 to 109.7, 153.9 to 162.8 (APB registers)
     - 3 on ``pclk``, 1 on ``clk``
     - gate set, 8 ``TIELO``
     - 2 ``NOR2``, 2 ``OR2``, the ``OAI22``
     - 1 flop on ``clk``, 1 on ``pclk``, the ``AOI22``
   * - ``crossing``
     - 103.5 to 112.3, 156.9 to 160.7 (status crossing)
     - 2 on ``clk``, 2 on ``pclk``
     - gate set, 8 ``TIELO``
     - 1 flop on ``clk``, 1 on ``pclk``, the ``OAI22``, 1 ``OR2``
     - 2 ``NOR2``, the other ``OR2``, 1 ``AND2``, the ``XOR2``
   * - ``drain``
     - 253.8 to 264.3, 109.3 to 113.7 (``sk_tready`` buffer)
     - 2 on ``clk``
     - gate set, the 2 ``HB1xp67`` of the tap's delay chain, 7 ``TIELO``
     - 1 flop, the ``OA21``, 1 ``NOR2``, the ``BUFx4``, the chain and the
       ``HB2xp67``
     - none
   * - ``config``
     - 79.8 to 88.3, 107.2 to 111.0 (core configuration registers)
     - 2 on ``clk``
     - gate set, 7 ``TIELO``
     - 2 ``OR2``
     - none
   * - ``ingress``
     - 8.2 to 12.8, 102.1 to 109.9 (descriptor ingress)
     - 2 on ``clk``
     - gate set, 7 ``TIELO``
     - none
     - none
   * - 12 grid groups ``grid_C_R``
     - about 30, 105, 153 and 231 in x by 29, 84 and 138 in y
     - 1 on ``clk`` each
     - ``NAND2``, ``NOR2``, ``AO21``, ``INVx1``, ``BUFx2``, ``TIEHI``, 2
       ``TIELO`` each
     - the ``BUFx2`` of ``grid_2_2``
     - none

The gate set of a group is two each of ``NAND2x1``, ``NOR2x1``,
``AND2x2`` and ``OR2x2``, one each of ``AO21x1``, ``OA21x2``, ``AOI22x1``,
``OAI22x1``, ``AO22x1`` and ``XOR2x1``, two ``INVx1``, an ``INVx2``, a
``BUFx2``, a ``BUFx4``, one ``HB1xp67`` and one ``HB2xp67``, a ``TIEHI``
and an ``ICGx1``. All are RVT. A spare input that a change takes leaves its
tie net, and a tie cell left with no load loses its wire. A spare flop that
a change uses must join a scan chain on a hop of its own leaf, as those of
ECO 3 and ECO 4 did. After ECO 4 the ``crossing`` and ``apb`` groups have
one flop on ``pclk`` left between them (``spare_crossing_flop_pclk_26``),
one on ``clk`` (``spare_crossing_flop_clk_24``), and no ``OAI22`` or
``AOI22``.

ECO 4 (release 1.4)
-------------------

ECO 4 rewires 8 more of ECO 2's spares on the metal and via layers of
release 1.3's database, so the base layers are still ECO 2's. The
configuration crossing now strobes only a round whose hold the APB side
loaded on the core's own last acknowledge after its reset. What software
sees (*Jhelum-FSB interface*, section Configuration): if ``presetn`` falls
during the initialization pass, block 0 uses the values that the registers
held before the APB reset or their reset values, and never a configuration
from before a write made while ``rst_n`` was low. Nothing else changes at
the ports or in the registers, and ``STATUS`` still reads ``0x15`` when
idle, so software cannot tell release 1.4's 1.05 GHz part from release 1.3
by read data.

The views are written again from ECO 4's database (``make eco4-views``
under ``build/eco4/views``). The abstract, pins and arcs are release
1.3's. The netlist holds the two used flops under their spare names:
``spare_apb_flop_pclk_25`` is ``u_cdc.hold_round`` and
``spare_apb_flop_clk_26`` is ``u_cdc.primed``. Chains 5 and 15 grow by one
flop each (2,198 and 460 flops), so a tester's shift count for those chains
grows by one. Under the hand-off SDC of ECO 4's views every port meets its
budget at SS, TT and FF in both modes (``make eco4-views``, run r40). The
worst setup is +1.4 ps at SS inside the block (release 1.3: +1.3 ps), and
the largest output slew at SS is 47.5 ps (``sk_tdata[99]``).

1.10 GHz grade (release 1.4)
----------------------------

Release 1.4 has two parts of the same block: the 1.05 GHz part (release
1.3 with ECO 4) and the 1.10 GHz grade. Both have release 1.3's registers
and stream format with ECO 4's crossing, and the chip can take either of
them in the same place. The grade is a new implementation of that function
(run r42), so everything below M8 differs from the 1.05 GHz part's, and the
views of each part serve that part alone. Software cannot tell the two apart (*Jhelum-FSB interface*, section
Releases).

What is common to both parts:

- the abstract's shapes: die, pins (names, edges, positions, layers), the
  M8 and M9 supply straps and the keep-out. The grade's LEF is held to
  release 1.3's, which is committed as the pin contract (``contract/``),
  shape by shape, by ``make check-lef-contract``;
- the port budgets in time (380 ps for descriptors, 475 ps for the sketch
  stream, 4.5 ns for APB, scan as before), the drivers and loads;
- the scan chains' ports and their order on the north edge. The chains'
  lengths differ, since the grade's flops are its own.

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.05 GHz part (ECO 4)
     - 1.10 GHz grade
   * - core period closed at SS
     - 952 ps
     - 909 ps
   * - ``core_clk`` arrival at the registers, SS, TT, FF
     - 335, 249, 201 ps
     - 364, 266, 210 ps
   * - ``apb_clk`` arrival at the registers, SS, TT, FF
     - 115, 83, 65 ps
     - 106, 79, 64 ps
   * - logic power on the workload (estimate)
     - 33.89 mW at 1.05 GHz
     - 34.46 mW at 1.10 GHz
   * - total power on the workload, static drop (estimate)
     - 292.9 mW, 1.11%
     - 299.7 mW, 1.14%
   * - LVT logic instances
     - 9,624 (7.75%)
     - 13,121 (10.42%)
   * - views
     - ``make eco4-views``, manifest *Jhelum-FSB 1.4*
     - ``make grade-views``, manifest *Jhelum-FSB 1.4 at 1.10 GHz*

The arrivals are the sign-off's mean clock arrivals at each part's
registers (runs r40 and r42), from which the port budgets count. The
grade's clock tree is deeper, because it uses only ``BUFx4`` and
``BUFx8`` to meet its power bar (run r36), so its ``core_clk`` arrives 9
to 29 ps later. A chip that is built for one part and then
takes the other must balance its clock again to that part's latency, and
time the block with that part's Liberty, SDC and SPEF. The Liberty arcs of
the two parts have the same pins and kinds of arcs, with each part's own
figures.

At 1.05 GHz either part can be used. The 1.05 GHz part's views are timed
at 952 ps and the grade's at 909 ps, so the grade's views are conservative there,
and hold does not depend on the period. At 1.10 GHz only the grade may be
used, with its own views.

Outline and pins
----------------

The die spans (0, 0) to (268.272, 167.670) um and the core (3.564, 2.160) to
(264.708, 165.510) um. Signal pins lie on the west, north and east edges,
and the south edge has none. The positions below are pin centres from the
final DEF of run r15, in um along the edge from the south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position along the edge (um)
   * - West
     - M4
     - 320 ``desc_*`` inputs and ``desc_ready``
     - y 71.1 to 130.8
   * - East
     - M4
     - 258 ``sk_*`` outputs and ``sk_tready``
     - y 49.8 to 112.4, clear of the keep-out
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

Every switching port has a buffer of its own, placed beside its pin before
placement repair and held where it was legalized, so the chip sees one gate
at each pin. In the final DEF of run r15 every input pin drives a single
``BUFx2_ASAP7_75t_R``, and every output pin is driven by a
``BUFx4_ASAP7_75t_R`` that drives the port alone. This holds too where the
cell behind an output also feeds logic inside the block, as it does at 241
outputs in run r15 (225 ``sk_tdata`` bits, ``sk_tlast``, seven
``apb_prdata`` bits and eight ``scan_out`` ports). The buffer stands at the
port, and its input is one more load on the driver's net. In the netlist
the port's net joins only the port and its buffer, and the driver and its
logic loads are on a net of their own. The 16 ``scan_out`` nets keep the
names they had inside the block, so the netlist joins them to their ports
with ``assign`` statements. There are three exceptions on the input side:

* ``clk`` and ``pclk`` go straight to the ``BUFx16f_ASAP7_75t_L`` at the
  root of their trees.
* ``scan_en`` meets a ``BUFx3_ASAP7_75t_R`` that routing repair put near the
  pin, in front of the root of its buffer tree (see Scan chains).
* On six inputs (``desc_key0[58]``, ``desc_key0[98]``, ``desc_key0[111]``,
  ``desc_key1[0]``, ``desc_key1[20]`` and ``desc_key1[112]``) hold repair at
  the clock tree put a delay cell between the pin and the buffer. The change
  stage then gave each of them a new ``BUFx2_ASAP7_75t_R`` at the pin, which
  was legalized 7 to 9 um from the west edge.

In the Liberty of run r15 a data input presents 0.7 to 1.3 fF over the three
corners, except those six inputs at 1.5 to 2.4 fF. ``rst_n`` and ``presetn``
present 0.8 to 0.9 fF, ``scan_en`` 5.9 to 6.0 fF, ``clk`` 5.5 to 6.0 fF and
``pclk`` 7.8 to 8.2 fF.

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
of run r15 both nets are pins (``USE POWER`` and ``USE GROUND``) whose port
shapes are all the M8 and M9 straps, 39 shapes for ``VDD`` and 41 for
``VSS``, and M8 and M9 have no obstruction, so the chip's grid can land on
any strap. The DEF gives the M9 straps alone as the pins. No signal of the
block uses M8 or M9 (the final DEF of run r15 has no signal wire on them),
and a chip route that crosses the block on those layers must keep to the
spaces between the straps.

The chip must connect both nets to every M9 strap, because the drop
analysis assumes the supply at all of them. The block was sized for 3% per
rail. The sign-off command's static analysis of run r15, with ideal supplies
at the 24 ``VDD`` and 25 ``VSS`` straps on M9, gave 1.11% (7.8 mV) on
``VDD`` and 0.84% (5.9 mV) on ``VSS`` at 292.7 mW, the power of the workload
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
and M4, and the keep-out check of run r15 found nothing inside it in the
final DEF.

Clocks
------

``clk`` drives ``core_clk`` (952 ps) and ``pclk`` drives ``apb_clk``
(10 ns). The two come from unrelated sources, and the paths between them go
through the configuration crossing, which is bounded at one core period
inside the block. Each clock has one tree from its pin at the north centre,
with leaf clusters of up to 48 sinks. In run r15 the two trees have 2,862
buffers, all LVT, for 33,377 sinks. The constraints assume a
``BUFx4_ASAP7_75t_R`` driving each clock pin, and 30 ps of setup and 8 ps of
hold uncertainty.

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
     - 328
     - 302.0 to 353.6
     - 327.2
     - 11.8
     - 248.5 to 337.9
   * - ``core_clk``
     - TT
     - 244
     - 225.0 to 262.2
     - 243.4
     - 12.2
     - 188.0 to 253.7
   * - ``core_clk``
     - FF
     - 197
     - 181.5 to 212.2
     - 197.0
     - 12.1
     - 153.6 to 207.4
   * - ``apb_clk``
     - SS
     - 104
     - 95.7 to 112.8
     - 107.7
     - 0.7
     - 76.9 to 84.3
   * - ``apb_clk``
     - TT
     - 75
     - 69.3 to 81.3
     - 77.8
     - 0.8
     - 58.6 to 64.1
   * - ``apb_clk``
     - FF
     - 60
     - 55.4 to 64.4
     - 61.7
     - 0.9
     - 48.1 to 52.7

All figures are from run r15 on the extracted parasitics of the final
layout. The early and late arrivals carry the 5% derates of the
constraints. The sign-off command's clock check takes the mean arrival over
the registers that the ports reach (614 on ``core_clk`` and 212 on
``apb_clk``), and its port skew is the largest distance of one of them from
that mean, against a limit of 47.6 ps for ``core_clk`` in the functional
mode and 500 ps otherwise. Its mean lies within 1 ps of the midpoint at the
reference register on ``core_clk`` and 1.8 to 3.5 ps later on ``apb_clk``. The
sign-off command also reports a clock slew of 27.6 ps at TT (60 ps allowed)
and a clock skew of 32.5 ps for the block, a single figure that is not given
by clock or corner.

The Liberty's clock tree path is counted from the pin itself, for a rising
edge with no transition and without the assumed driver, so its figures are
lower, and it covers all sinks, so its range is wider. The earliest sinks
are the SRAM clock pins, which are clocked ahead of their launch registers
by design. In the final layout of run r15 that advance was 47.6 ps on
average at SS (35.0 to 60.7 ps) and 24.1 ps at FF (13.6 to 31.7 ps).

The clock tree stage of run r15 measured, on placement parasitics, the
``core_clk`` registers at 322.7 to 346.6 ps at SS (mean 331.1 ps behind
clock gates and 331.9 ps on the ungated branches) and 190.4 to 209.7 ps at
FF (means 198.5 and 203.2 ps). These means lie within about 6 ps of the
latencies to assume in the table above.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain (``u_core_reset_sync`` and
``u_apb_reset_sync``). Both lie at the north centre. In run r15 the APB pair
sits beside the pins and the core pair about 54 um below them. These four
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

After ``presetn`` rises, ``apb_pready`` is low at the first three ``pclk``
edges and can first be high at the fourth. An access whose setup phase is
sampled at the first or second edge completes at the fourth, with two or one
wait states, and later accesses have none. After ``rst_n`` rises, the core
zeroes all buckets and loads the configuration from the APB registers before
``desc_ready`` rises, which takes at least 128 cycles. Either reset may be
used alone and in either order, and APB accesses go on during a core reset.
*Jhelum-FSB interface*, section Resets, gives what each reset clears.

In the constraints, each reset pin has 952 ps from the pin to its two
synchronizer flops, and no hold check. In run r15 the layout tool's timer
gave 804.6 ps to spare on ``rst_n`` and 947.5 ps on ``presetn`` at SS, and
the sign-off command's recovery check gave 809.4 ps on ``rst_n``.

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

The worst port slacks of run r15 in the functional mode, timed by the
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
     - 192.4
     - 307.8
     - 368.6
     - 57.6
     - 30.8
     - 14.9
   * - ``desc_ready``
     - 109.7
     - 236.4
     - 308.1
     - 143.8
     - 91.5
     - 59.4
   * - ``sk_tready``
     - 11.8
     - 148.1
     - 222.1
     - 101.4
     - 58.7
     - 33.7
   * - ``sk_*`` outputs (258)
     - -7.2
     - 134.1
     - 215.3
     - 93.1
     - 60.2
     - 37.6
   * - ``apb_*`` inputs (47)
     - 4,171.5
     - 4,615.5
     - 4,859.8
     - 82.6
     - 53.0
     - 35.3
   * - ``apb_*`` outputs (34)
     - 5,065.2
     - 5,208.0
     - 5,288.0
     - 189.7
     - 125.6
     - 86.2
   * - ``scan_in[0..14]``
     - 200.9
     - 309.4
     - 371.5
     - 37.7
     - 22.2
     - 10.4
   * - ``scan_out[0..14]``
     - 37.2
     - 202.9
     - 295.9
     - 83.2
     - 50.2
     - 30.1
   * - ``scan_in[15]``
     - 5,805.3
     - 5,860.4
     - 5,892.7
     - 69.9
     - 41.6
     - 24.7
   * - ``scan_out[15]``
     - 5,733.0
     - 5,813.9
     - 5,860.2
     - 168.4
     - 107.1
     - 71.7

One port misses its budget. By the hand-off SDC, ``sk_tvalid`` has
-7.2 ps of setup at SS, so at the slow corner it becomes valid 7.2 ps later
than its 475 ps output delay allows, and the storage writer's path from the
pin must fit in 467.8 ps at SS. Every other ``sk_*`` output keeps at least
72.8 ps at SS (``sk_tdata[150]``), and ``sk_tvalid`` meets its budget at TT
and FF. The project's constraints credit the common clock path of the
launch register and the reference register, which the hand-off SDC cannot
(see Known limits). With that credit they give ``sk_tvalid`` +12.3 ps at
SS, 19.4 ps more than the table, so the block's own timing and sign-off
count it as met.

The next tightest figures are setup at SS on ``sk_tready`` (11.8 ps), and
hold at FF on the scan and descriptor inputs (10.4 ps at ``scan_in[4]`` and
14.9 ps at ``desc_valid``). The parser's outputs must therefore not change
before the block's mean clock arrival, the zero of the budgets. In shift
mode the hold figures are the same, and the worst setup slack at SS is
5,629.7 ps on ``scan_in[0..14]`` and 5,466.0 ps on ``scan_out[0..14]``.

Inside the block, the layout tool's timer gave +8.0 ps of setup at SS on the
final layout, where the Vt recovery leaves many paths at that margin, and
+39.8 ps and +10.0 ps of hold at SS and FF (the change stage's summary).
The sign-off command, on its own extraction, which is lighter (see Known
limits), gave +16.1 ps of setup at SS and +35.0, +20.6 and +10.7 ps of hold
at SS, TT and FF. Its worst setup path starts at ``sk_tready`` and its worst
hold path at ``scan_in[4]``, so inside the block no path is tighter than
those from the ports.

The port figures come from the port-slack comparison of ``make views``. For
each mode and corner it times each port twice, once with the project's
constraints and once with the hand-off SDC. In run r15, 697 ports are timed
for setup and 695 for hold in each of the six cases, and without common-path
credit the two agree at each port within 0.001 ps. With the credit, the
project's constraints gain up to 25.7 ps at SS, 19.3 ps at TT and 16.2 ps at
FF, all at output ports, the most at ``scan_out[4]`` at SS, ``scan_out[14]``
at TT and ``scan_out[3]`` at FF. The table above is the hand-off
SDC's, without that gain.

Scan chains
-----------

The block has 16 chains of 33,373 scan flops in all. Each flop is an SDFH
whose ``QN`` drives the next ``SI``, so the data inverts at each stage. No
chain mixes clocks, and the reset synchronizers are left out. The chains
were stitched by location after placement and restitched in clock tree order
once the tree was built, and the final layout uses the tree order. The
tree-order chain list of run r15 (``build/layout/scan_chains_tree.txt``)
names each flop in shift order and must be the one given to the test
program, not the placement-order list beside it. It lies with the layout,
not among the hand-off views, and the manifest does not cover it. The
polarity below was read from the final netlist of run r15 by the scan shift
check, which counts the stages and the inverters on the scan path.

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
     - 2,197
     - 11.676
     - 12.876
     - inverted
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
     - 2,196
     - 98.700
     - 99.900
     - same
   * - 6
     - ``clk``
     - 2,197
     - 116.124
     - 117.324
     - inverted
   * - 7
     - ``clk``
     - 2,197
     - 140.748
     - 141.948
     - inverted
   * - 8
     - ``clk``
     - 2,196
     - 150.924
     - 152.124
     - same
   * - 9
     - ``clk``
     - 2,197
     - 168.348
     - 169.548
     - inverted
   * - 10
     - ``clk``
     - 2,197
     - 185.772
     - 186.972
     - inverted
   * - 11
     - ``clk``
     - 2,196
     - 203.196
     - 204.396
     - same
   * - 12
     - ``clk``
     - 2,196
     - 220.572
     - 221.772
     - same
   * - 13
     - ``clk``
     - 2,197
     - 237.996
     - 239.196
     - inverted
   * - 14
     - ``clk``
     - 2,196
     - 255.420
     - 256.620
     - same
   * - 15
     - ``pclk``
     - 425
     - 114.348
     - 114.252
     - inverted

To shift, hold ``scan_en`` high and both resets high, and run both clocks
at 10 ns. They stay two separate clocks, and the constraints of the shift
mode treat them as such. The longest chain needs 2,197 shifts, about
22 us at 10 ns. The scan shift check, run on the final layout of run r15,
simulated shifting through all 16 chains with no mismatch. Capture in scan
mode has no constraints and has not been simulated (*Netlist checks*,
section Scan shift).

``scan_en`` reaches the flops through a buffer tree that placement builds.
Its loads are cut by place into groups of at most 64, each with a buffer of
its own, and those buffers are fed through three more levels from one root
buffer amid the block, 620 buffers in all (``scan_enable_*``). Later repair
sizes them and adds buffers where slew or load calls for it. In run r15 the
tree holds 995 buffers (``BUFx2`` to ``BUFx16f``), 4 to 11 deep from the pin
to its 33,861 loads, and the first of them is the ``BUFx3_ASAP7_75t_R``
near the pin.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/views/``. Those of run r15 are:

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
     - Size and SHA-256 of each file, the release, the commit and the
       database

The Vt summary of run r15 counts 113,798 RVT and 9,559 LVT logic instances
and no SLVT, with the same masters in the DEF and the GDS. After routing,
the change stage sent 12,371 LVT cells back to RVT where setup kept 8 ps by
the project's constraints. That recovery leaves the clock tree buffers, the
port buffers and the clock gates in their own Vt. The netlist also uses the
kit's ``xp33`` cells (50,719 of them in run r15), which release 1.0 did
not.

Each SRAM's 64 write-mask pins are tied high in groups of eight, with one
``TIEHIx1_ASAP7_75t_R`` beside each group (192 tie cells in all), and those
nets are kept from repair.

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
For example, at SS in run r15 the reference register sees ``core_clk`` at
301.98 ps early and 353.59 ps late, so ``desc_valid`` gets
``set_input_delay -max 733.5940`` (380 + 353.59) and ``-min 301.9848``, and
``desc_ready`` gets ``set_output_delay -max 78.0152`` (380 - 301.98) and
``-min -353.5940``. Each file therefore serves one corner. Each file is then
timed again on the final layout and compared port by port with the project's
constraints, which gives the figures in Port timing.

The Liberty of each corner is written from the functional hand-off SDC of
that corner without its ``set_driving_cell`` lines, since the model would
otherwise count the chip's driver into each arc. The LEF starts from the
layout tool's abstract, and ``scripts/abstract_lef.py`` then makes each M8
and M9 strap a supply pin shape, takes the blanket obstruction off M8 and
M9, and adds the keep-out from the DEF. The LEF and each Liberty are then
read back with the kit's technology LEF, compared pin for pin (698 signal
pins in both in run r15), and timed through a wrapper netlist. The manifest
comes last and names the release, its commit and the checksum of the final
database.

Every output is held to a transition of 80 ps at its pin, at every corner
and in both modes (*Jhelum-FSB specification*, section Output slew). The
hand-off SDC carries it as ``set_max_transition`` on each of the 309 output
ports, and each Liberty as ``max_transition`` on each output pin, in place of
the 320 ps that the model writer takes from the cell behind the pin, so the
chip's timer checks it at the chip's own load. In run r15 the largest output
slew was 47.5 ps at SS (``sk_tdata[99]``), 30.2 ps at TT and 21.6 ps at FF,
and the read-back found the 80 ps limit on all 309 outputs of each
Liberty.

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
  windows (in run r15 as in the runs before it), so the rest of the die has
  been checked against the router's own rules alone, which found no marker
  in run r15. Markers in the 15 rules that stock blocks break too are not
  judged (128,935 of them in run r15).
* Antennas have not been checked. The sign-off run lists its antenna check
  as not applicable, because the kit's technology LEF has no antenna rules.
  The layout's own antenna check runs after global and after detailed
  routing, but with no rules in the LEF it has nothing to measure and
  reports nothing (its reports of run r15 are empty), so it covers nothing
  in place of the sign-off check. The chip's top level must check antennas
  on the nets that cross the block edge with its own deck, if it has one.
  Note that the block's LEF gives no antenna areas on its pins, since the
  kit's cell LEFs give none either.
* The equivalence runs have their control rule turned off, because with two
  clocks that rule gives no answer. Glitches on clocks and resets and the
  crossings between ``clk`` and ``pclk`` rest on the sign-off command's
  crossing check and on the testbench. Scan mode is not compared, and
  ``scan_out`` is left to the shift simulation.
* In run r15 the sign-off command proved the final netlist equal to the
  synthesized one at all 33,377 registers, but against the RTL it proved
  33,255 registers' next states. The other 122 (the ``terms_bucket`` and
  ``terms_fingerprint`` registers of ``u_front.u_hash``) rest on 64 random
  runs of 20,000 cycles, which showed no difference. The project's own
  equivalence run proved the final layout of run r15 equal to the RTL, with
  ``scan_en`` held at 0 and the ``scan_out`` ports taken off.
* The three SPEF files are the same file, because ASAP7 has one set of
  extraction rules. The corners differ in their cell libraries only.
* The project's constraints earn common-path credit at output ports through
  the reference register of the mean-arrival procedure, up to 25.7 ps at SS
  in run r15 (at ``scan_out[4]``) in the layout tool's timer. The hand-off
  SDC has no reference register and so no such credit, and the chip sees
  the smaller slack. At ``sk_tvalid`` that slack is -7.2 ps at SS (see Port
  timing).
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
  no setup or hold is checked from its pin. Its buffer tree (see Scan
  chains) is repaired for slew and load only, and the tester must settle it
  well before the first shift edge.
* The layout's extraction reads 9% more capacitance than sign-off's on the
  same wires, so the layout's setup figures are 3 to 13 ps pessimistic on
  the worst paths (run r11). The layout's timer agrees with sign-off's within
  about 1 ps on the same parasitics. Every layout figure on this page comes
  from the layout's own extraction.
