Jhelum-FSB releases
===================

Each release of ``jhelum_fsb`` is one commit, built and judged by ``make
release`` from a fresh clone of it: the flow from synthesis to the merged
GDS, the sign-off command under the release bars, every check of the
project's own, the hand-off views with their manifest and the picture of
the routed block. An earlier release is built the same way from its own
commit (``git checkout COMMIT`` in a fresh clone, then ``make release``).

Release 1.4
-----------

Release 1.4 is two grades of one block, both with a mend of the
configuration crossing. The 1.05 GHz part is release 1.3 with ECO 4, a
change on the metal and via layers of release 1.3's database, so its base
layers are still ECO 2's. The 1.10 GHz grade is the same function built as
a new implementation for the top bin of the 800 GbE card, closed at a core
period of 909 ps at SS with the same uncertainty and OCV, and dropped into
the same place on the chip (*Jhelum-FSB specification*, sections ECO 4 and
1.10 GHz grade).

What changes, and why:

- Block 0 never uses a configuration that the registers did not hold
  during the initialization pass. In release 1.3 a write made while
  ``rst_n`` was low could be lost for block 0 when ``presetn`` fell 60 to
  80 ns after ``rst_n`` rose, and block 0 then used the values from before
  the write. If ``presetn`` falls during the pass, block 0 now uses the
  values that the registers held before the APB reset or the reset values
  (*Jhelum-FSB interface*, section Configuration). The crossing strobes
  only a round whose hold the APB side loaded on the core's own last
  acknowledge after its reset.
- The interface states what the block already did in five places: the
  drain's bound holds for markers at least 2,000 cycles apart, the wait
  states after an APB reset, a write that ends after a marker's acceptance,
  the time within which a waiting marker flips, and the span of ``STATUS``
  bit 1. It also says that the status registers' new values after a core
  reset appear within 200 ns of the release.
- Registers, reset values, ``STATUS`` and the stream format are release
  1.3's, so software cannot tell release 1.4 from release 1.3, or one grade
  from the other, by read data.
- On the 1.05 GHz part two spare flops join scan chains 5 and 15, which
  grow by one flop each. The abstract is release 1.3's, and the other views
  are written again from ECO 4's database (*Integration notes*, section ECO
  4).
- The grade's port budgets keep their time, so the block's share of the
  descriptor and stream paths is 43 ps shorter, and the reset and crossing
  bounds follow the period (909 ps). Bounds in clock cycles take less time
  on the grade: the drain's 2,000 cycles are 1.82 us, and ``HOLD_CYCLES``
  must be read less than 3.90 s apart (*Jhelum-FSB interface*, section
  Releases).
- The grade's abstract has release 1.3's shapes, pins and supply straps
  included, and its LEF is checked against them. Its timing views, clock
  latency and power are its own (*Integration notes*, section 1.10 GHz
  grade). It carries its own spares to ECO 2's plan, placed before the
  clock tree, without the two delay cells that ECO 2 hung on
  ``sk_tready``.
- The testbench measures the throughput with two buckets of one bank
  colliding on one fixed bank triple, as the requirement states it (1,001
  descriptors per 1,000 cycles on ECO 4 and the grade). Release 1.3's
  figure of 1,870 came from collisions that move between banks.

ECO 4 is built by ``make eco4`` on release 1.3's final database and judged
by ``signoff/jhelum_fsb_eco4.toml``, which includes release 1.1's locked
limits with a ``[frozen]`` table and goals. Run r40 is its ``--record``
run: ``SIGNOFF PASS`` with 29 checks passed, no cell added, removed, moved
or resized, 29 nets rerouted (goal at most 50), setup +13.3 ps at SS and
hold +9.0 ps at FF, and every own check of the change passed on the same
database. The grade is built by ``make grade`` and judged by
``signoff/jhelum_fsb_1100mhz.toml``, which includes the grade's locked
limits. Run r42 is its ``--record`` run: ``SIGNOFF PASS`` with 28 checks
passed, setup +4.1 ps at SS, hold +11.3 ps at FF, logic power 34.46 mW
against 35.5 mW, and every own check of the grade passed, with every port
within its budget under the grade's hand-off SDC at SS, TT and FF. Both
runs were made in the working build, not from a fresh clone.

Release 1.4 is made by two release runs at one commit, each from its own
fresh clone: ``make release`` for the 1.05 GHz part (release 1.1, ECO 1,
ECO 2, ECO 3 and ECO 4, with ECO 4's views) and ``make grade-release`` for
the grade. Those two runs have not been made yet, so release 1.4 has no
commit yet.

Release 1.3
-----------

Release 1.3 is release 1.2 with two engineering changes, made so that the
block's base layers can go to mask ahead of its metal layers. ECO 2 places
276 spare cells into release 1.2's database, an all-layer change that leaves
the function as it is, and **the base layers of release 1.3 are ECO 2's**.
ECO 3 then makes the two late changes on the metal and via layers alone, by
rewiring 19 of those spares: no cell is added, removed, moved or resized,
and no fill changes (*Jhelum-FSB specification*, sections ECO 2 and ECO 3).
Release 1.2's RTL, tests and scripts stay as they are, and its patches now
stand in the lock with release 1.1's sources, so ECO 3's RTL, model and
test changes are patches of their own (``eco/eco3_*.patch``), applied after
release 1.2's.

What changes, and why:

- ``STATUS`` bit 3, the writer stall flag, tells the chip's health monitor
  that the storage writer held the stream at least once since the core
  reset, which is when the drain's bound of 2,000 cycles may not hold.
- ``THRESHOLD_LOW`` and the core's own reset copy of the configuration
  reset to 4,096 bytes, so the heavy-hitter sets of the first blocks after
  power-up no longer fill with flows of a few packets. Software that wants
  the old admission writes 0 while ``rst_n`` is low.
- ``STATUS`` bit 4 tells a release 1.3 block from a release 1.2 block by
  read data, as bit 2 told release 1.2 from 1.1. Every other register and
  the stream format are unchanged.

Release 1.3 is commit ``7a57353``, built and judged in run r28 (``make
release`` from a fresh clone). Release 1.1's, release 1.2's, ECO 2's and
ECO 3's configurations all ended ``SIGNOFF PASS`` under the release bars,
every own check passed on all four databases, and every port of ECO 3's
views meets its budget under the hand-off SDC at SS, TT and FF in both
modes. ECO 2 added
259 cells and rerouted 151 nets with no start cell moved, removed or
resized, and ECO 3 changed no cell and rerouted 56 nets. Setup at SS is
+13.8 ps and hold at FF +8.6 ps, against release 1.1's margins of +10 and
+5 ps. The hand-off views and their manifest (``Jhelum-FSB 1.3``) are
written from ECO 3's database; the integration notes say how they differ
from release 1.2's and map the spares for the next metal-only change.

Checks added after the release change no database. The four-state reset
check now also runs the routed netlists, and passed on all four (run r30).
ECO 3's own checks read its reset nets back on the routed extraction (run
r32). ECO 3's tests now write the threshold or a seed down to the last core
cycle before ``rst_n`` rises, and block 0 used every such write, as the
interface says. They also answer six mutant survivors of the drain that
had no test (*Verification*, section ECO 3 tests).

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, which adds the ``HOLD_CYCLES``
register at ``0x00C`` and ``STATUS`` bit 2 (*Jhelum-FSB interface*, sections
Registers, Hold count and Releases). It is made as an engineering change on
release 1.1's signed-off database, so release 1.1's RTL, tests and scripts
stay as they are and ``make`` still rebuilds its database, byte for byte.
The RTL, model and test changes are the patches in ``eco/``, which make
applies to a copy, and the layout change is a chain of stages on the routed
database (*Jhelum-FSB specification*, section ECO 1). Release 1.2 is
commit ``a6c689b``, built and judged in run r21 (``make release`` from a
fresh clone): release 1.1's configuration and the change's both ended
``SIGNOFF PASS`` under the release bars, every own check passed on both
databases, and the hand-off views and their manifest, which names
Jhelum-FSB 1.2, are written from the change's database. Release 1.1's
database, rebuilt as the first half of that run, is byte for byte run r16's,
and the change's final DEF is byte for byte run r20's.

What changes, and why:

- The storage software can now see how many cycles the block held the
  parser back. The count is exact at the ports, wraps like
  ``BLOCKS_CLOSED``, and only a core reset clears it.
- Software tells the releases apart by ``STATUS`` bit 2, because a bridge
  may drop ``apb_pslverr``. The expected ``STATUS`` values of release 1.1's
  tests gain that bit, and the two reads of ``0x00C`` that expected an
  error now expect none (*Verification*, section ECO 1 tests).
- Under the hand-off SDC every port meets its budget at each corner. In
  release 1.1 ``sk_tvalid`` had -7.2 ps of setup at SS there, because the
  recovery after routing had slowed its path where the project's
  constraints, with their common-path credit, showed slack. The change
  swaps one buffer of that path back to LVT.

The change added 730 cells and removed 181 with no start cell moved and one
resized, against goals at twice the plan's estimate (runs r20 and r21). The block
then has 123,906 placed logic cells, and the placed-cell and cell-area
misses of release 1.1 stand as they were.

Release 1.1
-----------

Release 1.1 is commit ``b227927``, built and judged in run r16. It has the
same function, the same frozen RTL and the same outline as release 1.0, with
the cells and the leakage that the flow added beyond need taken out. The
sign-off command ended ``SIGNOFF PASS`` (29 checks passed, the record check of run r15 among them) under the release bars, both modes at
SS, TT and FF.

What changed, and why (runs r11 to r15):

- The buffer of an output port whose net also feeds logic (a scan chain's
  last flop) now drives the port alone. In release 1.0 the flop's logic
  hung behind a buffer at the north edge, which put 433 endpoints 650 ps
  short after the tree and had setup repair resize 33,102 cells.
- Every port gets its buffer before placement repair, held where it is
  legalized, and every output is held to an 80 ps transition (see
  *Jhelum-FSB specification*, section Output slew).
- Global placement keeps its repairs virtual. The SRAM write-mask pins
  share one tie cell between eight (192 ties in place of 1,549), and
  ``scan_en`` is a buffer tree built by place (620 buffers in place of
  1,346).
- The ``xp33`` cells are allowed in synthesis and repair.
- After routing, cells are sized down while setup keeps 15 ps on the
  layout's extraction, and LVT cells go back to RVT while it keeps 8 ps.
  The layout's extraction reads 3 to 13 ps less slack than sign-off's on the
  worst paths (run r11), so sign-off keeps more than that.
- Clock tree leaves take up to 48 sinks, which lowered the clock power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run r10)
     - Release 1.1 (run r16)
     - Target of 1.1
   * - Setup slack at SS, ``func``
     - +38.3 ps
     - +16.1 ps
     - at least +10 ps
   * - Hold slack at FF (TT, SS)
     - +5.4 ps (+21.8, +34.6)
     - +10.7 ps (+20.6, +35.0)
     - at least +5 ps at FF
   * - Placed logic cells
     - 117,535
     - 123,357
     - at most 110,000 (missed)
   * - Standard-cell area
     - 21,226.1 um2
     - 20,166.2 um2
     - at most 20,165 um2 (missed by 1.2)
   * - Logic power on the workload
     - 35.74 mW
     - 33.73 mW
     - at most 33.9 mW
   * - Leakage, macros included
     - 3.139 mW
     - 3.127 mW
     - under 3.139 mW
   * - Total power, static drop
     - 294.7 mW, 1.11%
     - 292.7 mW, 1.11%
     - drop at most 3%
   * - LVT cells
     - 17,598 (15.0%)
     - 9,559 (7.7%)
     - RVT at least 30%, no SLVT
   * - Die
     - 268.272 x 167.670 um
     - the same
     - the outline of RTL freeze

Figures that rest on the SRAM's typical-only view (paths through a macro,
power and drop) are estimates. The figures are those of run r15, whose
final DEF run r16 repeats byte for byte and whose record run r16 met.

The hand-off views are the same set as in release 1.0 (see Delivered
below). Their SDC and Liberty now carry the 80 ps limit on every output,
and the manifest names the release (``release: Jhelum-FSB 1.1``).
*Integration notes* follows the views of 1.1.

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

- The block has 123,357 placed cells against the 110,000 of the target.
  The ``xp33`` cells that the area and power targets needed make synthesis
  give more, weaker cells, and repair buffers them (run r15).
- The cell area is 20,166.2 um2, 1.2 um2 over the target of 20,165 um2
  (5.00% under release 1.0 where 5% was asked).
- Under the hand-off SDC, which has no common-path credit, the ``sk_tvalid``
  output has -7.2 ps of setup at SS; the project's constraints and sign-off
  give +12.3 ps. A chip that times the block from its Liberty view must give
  the stream 7.2 ps more after the pin.
- The layout's extraction reads about 9% more capacitance than sign-off's,
  so the layout's own setup figures are 3 to 13 ps pessimistic on the worst
  paths (run r11), and the recovery after routing works to a margin that
  allows for it.
- The limits of release 1.0 below still hold, except the cell count, which
  the first item replaces.

Release 1.0
-----------

Release 1.0 of ``jhelum_fsb`` is commit ``d380a6b``. It was built and judged
in run r10, ``make release`` from a fresh clone of that commit: the flow from
synthesis to the merged GDS, the sign-off command under the release bars,
every check of the project's own, the hand-off views with their manifest and
the picture of the routed block.

Sign-off of 1.0
~~~~~~~~~~~~~~~

The sign-off command ended ``SIGNOFF PASS`` with the release bars applied
and nothing pending. Both modes (``func`` and ``shift``) were timed at SS,
TT and FF on the extracted parasitics of the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r10
   * - Setup slack, SS, ``func``
     - +38.3 ps
   * - Hold slack, FF, TT and SS
     - +5.4, +21.8 and +34.6 ps
   * - Placed cells, RVT share
     - 117,535, 85.03% (no SLVT)
   * - Power on the workload, static drop
     - 294.7 mW, 1.11% (estimates)
   * - Die
     - 268.272 x 167.670 um

Delivered
~~~~~~~~~

``make views`` writes the hand-off views under ``build/views/``, and
``MANIFEST.txt`` there lists each file with its size, checksum, the commit
and the database stage it came from. *Integration notes* describes them and
what the chip must provide.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``jhelum_fsb.gds``
   * - Abstract
     - ``jhelum_fsb.lef`` (pins, M8 and M9 supply pins, the south-east
       keep-out as an obstruction on M1 to M4)
   * - Timing
     - ``jhelum_fsb.ss.lib``, ``jhelum_fsb.tt.lib``, ``jhelum_fsb.ff.lib``
   * - Parasitics
     - ``jhelum_fsb.ss.spef``, ``jhelum_fsb.tt.spef``, ``jhelum_fsb.ff.spef``
   * - Netlist
     - ``jhelum_fsb.v``, with the scan chains
   * - Constraints
     - ``sdc/jhelum_fsb.MODE.CORNER.sdc`` for ``func`` and ``shift`` at each
       corner, with every port delay as a number
   * - Threshold voltage
     - ``jhelum_fsb.vt_instances.txt.gz`` (every instance with its master
       and class) and ``jhelum_fsb.vt_summary.txt``

Known limits of 1.0
~~~~~~~~~~~~~~~~~~~

- The SRAM has a typical Liberty view only. Every path through a macro, the
  power and the static drop are estimates.
- The sign-off command's DRC deck ran on 92 of the die's 459 windows.
- The equivalence runs have their control rule off, since the block has two
  clocks, so glitches and crossings rest on the crossing check and the bench.
- ASAP7 has one set of extraction rules, so the three SPEF files hold the
  same parasitics.
- The project's constraints give output ports common-path credit through
  the mean-arrival reference pin (up to 31 ps at SS on the ``scan_out``
  ports). The hand-off SDC does not.
- The Liberty views are written for the ``func`` mode and leave out path
  exceptions with ``-through`` or ``-to``.
- The block has 117,535 placed cells against the 110,000 planned for one
  sign-off run, which still fitted the machine.
