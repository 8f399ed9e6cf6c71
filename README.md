# Jhelum-FSB

Jhelum-FSB is the flow sketch builder behind the parser of an 800 GbE capture
port. It takes two flow descriptors a cycle, counts each into a count-min
sketch of three rows of 512 buckets held in 24 SRAM banks, tracks the eight
heaviest flows, and at every block-close marker streams the closed copy of the
sketch (389 beats of 256 bits) to the storage writer while the next block is
counted in the other copy. It is built in ASAP7 without SLVT cells, as one flat level of about
125,000 placed cells and 24 macros, in two grades: 1.05 GHz (release 1.3,
with ECO 4 for release 1.4) and 1.10 GHz (the grade of release 1.4).

![Routed 1.10 GHz grade: the 24 SRAM macros in three rows of eight, the
standard cells in grey around them, its 274 spare cells in red in five
groups and a grid of twelve, and the empty keep-out at the south-east
corner](runs/r42_grade_routed.png)

*Routed 1.10 GHz grade with ECO 4's mend (run r42): the standard cells
(grey), the 24 SRAMs (light blue), the 274 spare cells that its placement
puts in before the clock tree (red), and the 30 x 30 um keep-out at the
south-east corner. Fill, taps, wires and the supply grid are left out.
Drawn by `make grade-picture` with `scripts/eco1_picture.py`.*

**Release 1.4** is two grades of one block, both with a mend of the
configuration crossing, and it is not made yet. In release 1.3 a write made
while `rst_n` was low could be lost for block 0 when `presetn` fell 60 to
80 ns after `rst_n` rose, and block 0 then used the values from before the
write. The crossing now strobes only a round whose hold the APB side
loaded on the core's own last acknowledge after its reset (the
specification's section *ECO 4*, design review rows P1 to P11).

- The **1.05 GHz part** is release 1.3 with **ECO 4**, which builds the
  mend from 9 of ECO 2's spares on the metal and via layers of release
  1.3's database, with no cell added, removed, moved or resized and 29
  nets rerouted (`make eco4`, `signoff/jhelum_fsb_eco4.toml`). Run r40,
  its `--record` run, ended `SIGNOFF PASS` with 29 checks passed (setup
  +13.3 ps at SS, hold +9.0 ps at FF), and every own check of the change
  passed on the same database.
- The **1.10 GHz grade** is release 1.3's function with ECO 4's RTL, built
  again from synthesis at a core period of 909 ps by the project's flow
  with its own constraints and a few settings of its own
  (`flow/1100mhz`), in `build/grade`, with the same die, pins, keep-out
  and supply straps, so that the chip takes either part from one abstract
  (the pin contract in `contract/`). Run r42, its `--record` run, ended
  `SIGNOFF PASS` with 28 checks passed (setup +4.1 ps at SS on an
  `sk_tready` path, hold +11.3 ps at FF, logic power 34.46 mW against 35.5
  mW), and every own check of the grade passed on the same database (`make
  grade-checks`). Run r41 had missed setup by 6.3 ps on one `sk_tready`
  path, which the grade's ECO stage now keeps at 20 ps on the layout's
  view by LVT cells on the input port paths.

The configuration sweep that shows the fault (122 placements in the
`reset_both` run) fails on release 1.3's RTL and passes on ECO 4's and the
grade's. Release 1.4 is to be made by two release runs at one commit, each
from its own fresh clone: `make release` for the 1.05 GHz part (release
1.1, ECO 1, ECO 2, ECO 3 and ECO 4, with ECO 4's views, *Jhelum-FSB 1.4*)
and `make grade-release` for the grade. That pair has not been made, so
the views of both parts exist only in working builds. On this machine the
1.05 GHz chain was built from an empty build folder, and its four final
DEFs are byte for byte run r28's (run r39).

![Routed block of the 1.05 GHz part with ECO 4: the 24 SRAM macros in
three rows of eight, the standard cells in grey around them, the 276 spare
cells of ECO 2 in blue in five groups and a grid of twelve, the 28 spares
that ECO 3 and ECO 4 use in red at the APB registers, the status crossing,
the configuration registers and the stream output, and the empty keep-out
at the south-east corner](runs/r40_eco4_routed.png)

*Routed block of the 1.05 GHz part, ECO 4's database (run r40): the
standard cells (grey), the 24 SRAMs (light blue), the 276 spare cells that
ECO 2 placed (blue) and the 28 of them that ECO 3 and ECO 4 rewire (red),
and the 30 x 30 um keep-out at the south-east corner. Fill, taps, wires
and the supply grid are left out. Drawn by `make eco4-route-picture` with
`scripts/eco1_picture.py`.*

**Release 1.3** (commit `7a57353`, run r28) is the latest release. It is
release 1.2 with ECO 2, which places 276 spare cells so that the base
layers can go to mask ahead of the metal layers, and ECO 3, which then adds
the writer stall flag (`STATUS` bit 3, with bit 4 telling a 1.3 block from
a 1.2 block by read data) and resets `THRESHOLD_LOW` and the core's own
reset copy of the configuration to 4,096 bytes, by rewiring 19 of those
spares on the metal and via layers alone. The base layers of release 1.3
are ECO 2's. Run r28 (`make release THREADS=8 LAYOUT_THREADS=8` from a
fresh clone of that commit, 268 minutes) rebuilt release 1.1, release
1.2, ECO 2 and ECO 3, each final DEF byte for byte the one of its own
runs, and judged each: all four configurations ended `SIGNOFF PASS` under
the release bars (the record check and, for the three changes, the frozen
check and goals among their checks), every own check passed on all four
databases, and every port of the views of ECO 1, ECO 2 and ECO 3 met its
budget under the hand-off SDC at SS, TT and FF. The hand-off views and
their manifest, which names Jhelum-FSB 1.3,
are written from ECO 3's database. The release note *Jhelum-FSB releases*
in `doc/` says what changed and why, and the integration notes give the
new bits, the reset value, the changed views and the map of the spares.

**Release 1.2** (commit `a6c689b`, run r21) was the release before. It is
release 1.1 with ECO 1, which adds the `HOLD_CYCLES` register (APB
`0x00C`, the cycles in which the block held the parser back) and `STATUS`
bit 2, which tells a 1.2 block from a 1.1 block by read data. Run r21
(`make release THREADS=8 LAYOUT_THREADS=8` from a fresh clone of that
commit, 93 minutes) rebuilt release 1.1's database (byte for byte run r16's
final DEF) and judged it, then built the change on it (byte for byte run
r20's final DEF) and judged that. Both configurations ended `SIGNOFF PASS`
under the release bars (29 and 30 checks passed, the record check in both,
the change's frozen check and goals among its 30), every own check passed
on both databases, and every port met its budget under the hand-off SDC at
SS, TT and FF. The hand-off views and their manifest, which names
Jhelum-FSB 1.2, are written from the change's database. The release note
*Jhelum-FSB releases* in `doc/` says what changed and why.

ECO 1 is an engineering change on release 1.1's signed-off database.
Release 1.1's RTL and scripts stay as they are: make rebuilds its
database, copies the frozen sources under `build/eco1/src`, applies the
patches in `eco/`, synthesizes the copy with the frozen script, and carries
the changed cones into the routed database by the stages of
`flow/eco1.mk`. The change has its own sign-off configuration
(`signoff/jhelum_fsb_eco1.toml`) with release 1.1's locked limits, a
`[frozen]` table and its own goals. The RTL under `rtl/` has been frozen
since commit `bc4f678`, with the outline of the specification (die 268.272
x 167.670 um, core 261.144 x 163.350 um); the change's RTL is
`eco/rtl.patch` on it.

ECO 2 and ECO 3 are made the same way on release 1.2's database, rebuilt
by make from the frozen files and checked against run r21's final DEF
(`eco/release_1.2.sha256`). Release 1.2's patches now stand in the lock
beside `rtl/`, `tb/` and `tests/`, so ECO 3's RTL, model and test changes
are patches of their own (`eco/eco3_*.patch`), applied after release 1.2's
to the copy under `build/eco3/src`. ECO 2 places and ties its spares and
routes only the nets that they touch; ECO 3 rewires spares and routes only
the touched nets, with every other wire held (`eco/eco_route.mk`). Each has
its own sign-off configuration (`signoff/jhelum_fsb_eco2.toml`,
`signoff/jhelum_fsb_eco3.toml`) with the locked limits, a `[frozen]` table
and its own goals. The plans, their review and their as-built differences
are in the specification's sections ECO 2 and ECO 3 and in the design
review (rows M1 to M9). ECO 4 is made the same way on ECO 3's final
database: its patches (`eco/eco4_*.patch`) go on after release 1.3's in
the copy under `build/eco4/src`, its edit rewires 9 spares, and its
configuration is `signoff/jhelum_fsb_eco4.toml`. The grade's copy takes
the same patches.

**Release 1.3** is commit `7a57353` (run r28), **release 1.2** is commit
`a6c689b` (run r21), **release 1.1** is commit
`b227927` (run r16) and **release 1.0** is commit `d380a6b` (run r10). Each
is built the same way from a fresh clone of its commit: `git checkout
COMMIT`, then `make release`. Release 1.1's and release 1.2's databases and
sign-off are also the first part of `make signoff` and `make release` here,
byte for byte (run r28).

## Targets and results

Release 1.3's figures are ECO 3's from run r28 (its sign-off under the
release bars at commit `7a57353`, with the Vt listing and output slew from
the same run's own checks and views), release 1.2's from run r21 at commit `a6c689b`, which equal run
r20's, and release 1.1's from run r16 at commit `b227927`, unless the row
says otherwise. Figures that rest on the SRAM's
typical-only Liberty view (every path into or out of a macro, power and IR
drop) are estimates.

The 1.10 GHz grade's figures are run r42's (its `--record` sign-off with
ECO 4's RTL), and ECO 4's are run r40's, each with the Vt share, output
slew and port figures from its own checks and views on the same database.
The grade's bars are those of the table except where its column names its
own. The row for two buckets of one bank colliding is measured on one
fixed bank triple in every beat on ECO 4 and the grade (their test patch
changed the run); the released configurations keep their tests, whose
collisions move to another bank every beat, so their figure stands in the
row named for that case.

| Target | Required | 1.10 GHz grade (r42) | ECO 4 (r40) | Release 1.3 (r28) | Release 1.2 (r21) | Release 1.1 | Release 1.0 (r10) |
|---|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.952 ns, setup slack >= 0 | 0.909 ns for the grade: +4.1 ps (`shift` +274.7 ps) | +13.3 ps (`shift` +280.1 ps) | +13.8 ps (`shift` +280.1 ps) | +16.2 ps | +16.1 ps (sign-off, `func`; `shift` +280.3 ps) | +38.3 ps (`shift` +321.4 ps) |
| Setup margin of release 1.1 | >= +10 ps at SS | +4.1 ps (reported; the grade's bar is >= 0) | +13.3 ps | +13.8 ps | +16.2 ps | +16.1 ps | - |
| Hold at SS, TT and FF | >= 0, and >= +5 ps at FF for 1.1 | +11.3 ps (FF), +19.8 ps (TT), +33.3 ps (SS) | +9.0 ps (FF), +20.3 ps (TT), +35.6 ps (SS) | +8.6 ps (FF), +20.3 ps (TT), +35.8 ps (SS) | +10.5 ps (FF), +20.9 ps (TT), +35.2 ps (SS) | +10.7 ps (FF), +20.6 ps (TT), +35.0 ps (SS), both modes | +5.4, +21.8, +34.6 ps |
| Placed logic cells (taps and fill apart) | <= 110,000 | 125,981 (not a target of the grade; 274 spares) | 124,182 (missed, as in 1.3) | 124,182 (missed, 276 of them spares) | 123,906 (missed, as in 1.1) | 123,357 (missed, see below) | 117,535 |
| Standard-cell area | <= 20,165 um2 | 20,197.4 um2 (not a target of the grade) | 20,267.3 um2 (missed, as in 1.3) | 20,267.3 um2 (missed) | 20,238.7 um2 (missed, as in 1.1) | 20,166.2 um2 (missed by 1.2 um2) | 21,226.1 um2 |
| Logic power on the workload (total less SRAMs) | <= 33.9 mW | 34.46 mW against <= 35.5 mW at 1.10 GHz (estimate) | 33.89 mW (estimate) | 33.89 mW (estimate) | 33.82 mW (estimate) | 33.73 mW (estimate) | 35.74 mW |
| Leakage, SRAMs included | < 3.139 mW | 3.128 mW (estimate) | 3.128 mW (estimate) | 3.128 mW (estimate) | 3.128 mW (estimate) | 3.127 mW (estimate) | 3.139 mW |
| Throughput, buckets spread | >= 2,000 descriptors per 1,000 cycles | 2,000 | 2,000 | 2,000 | 2,000 | 2,000 (bench run `workload`) | 2,000 |
| Throughput, two buckets of one bank colliding | >= 1,000 descriptors per 1,000 cycles | 1,001 (one fixed bank triple) | 1,001 (one fixed bank triple) | not measured on one bank (1,870 with moving banks) | not measured on one bank (1,870 with moving banks) | not measured on one bank (1,870 with moving banks, bench run `collide`) | not measured on one bank (1,870 with moving banks) |
| Throughput, colliding buckets on banks that change every beat | no bar (the moving-bank case) | 1,870 | 1,870 | 1,870 | 1,870 | 1,870 (bench run `collide`) | 1,870 |
| Drain after a close marker | <= 2,000 cycles, markers >= 2,000 cycles apart | 798 with blocks 2 us apart (1,097 longest) | 798 with blocks 2 us apart | 798 with blocks 2 us apart | 798 with blocks 2 us apart | 1,097 (longest), 798 with blocks 2 us apart | the same |
| Outline (die area of the RTL freeze) | 44,980 to 44,982 um2 | 44,981 um2, release 1.3's die and pins | 44,981 um2 | 44,981 um2 | 44,981 um2 | 44,981 um2 (268.272 x 167.670 um) | the same |
| Starting utilization | 62%, fixed at RTL freeze | 58.9% on the grade's netlist in that outline | unchanged (the start database) | unchanged (the start database) | unchanged (the start database) | 62.0% on the netlist of RTL freeze; the 1.1 netlist starts at 59.2% in that outline | 62.0% |
| SLVT instances | 0 | 0 (DEF and GDS, `make grade-checks`) | 0 (DEF and GDS, `make eco4-checks`) | 0 | 0 | 0 (DEF and GDS, instance by instance, `make vt-report`) | 0 |
| RVT share of logic instances | >= 30% | 89.58% of 125,981 | 92.25% of 124,182 | 92.25% of 124,182 | 92.23% of 123,906 | 92.25% of 123,357 | 85.03% of 117,535 |
| Output transition at SS | <= 80 ps (from release 1.1) | 46.8 ps | 47.5 ps | 47.4 ps | 47.5 ps | 47.5 ps (`sk_tdata[99]`) | 138.6 ps, no limit then |
| Router DRC markers | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Kit DRC deck beyond a stock block | 0 | 0 (92 of 459 windows) | 0 (92 of 459 windows) | 0 (92 of 459 windows) | 0 (92 of 459 windows) | 0 (92 of 459 windows sampled) | 0 |
| Static IR drop per rail | <= 3% | 1.14% at 299.7 mW (estimate) | 1.11% at 292.9 mW (estimate) | 1.11% at 292.9 mW (estimate) | 1.11% at 292.8 mW (estimate) | 1.11% at 292.7 mW on the workload (estimate) | 1.11% at 294.7 mW |
| Synthesized cells | planned 85,000 | 107,113 (ECO 4's function at 909 ps) | 107,870 (the copy with three sets of patches) | 107,949 (the copy with both sets of patches) | 107,730 (the patched copy) | 107,513 | 103,638 |

Hand-off port timing: release 1.1's hand-off SDC gave `sk_tvalid` -7.2 ps
of setup at SS. In release 1.2 every port meets its budget under the
hand-off SDC at every corner; the worst is `sk_tready` at +12.2 ps at SS,
and `sk_tvalid` has +25.0 ps (run r21, `make eco1-views`). ECO 2's views
meet every budget (`sk_tvalid` +24.0 ps). In release 1.3 (ECO 3's views,
run r28) every port meets its budget at SS, TT and FF in both modes; the
worst are `sk_tready` at +5.6 ps and `sk_tvalid` at +22.9 ps at SS. ECO 3's
first views (run r26) gave `sk_tvalid` -1.0 ps, until run r27 moved the
stall flag's reset tap off that output's reset net.

ECO 1's change figures from the frozen check of run r21 (equal to run
r20's), against the goals written before its first run (twice the plan's
estimate; the estimate counted fill, which the check does not):

| Figure | Goal | Run r21 |
|---|---|---|---|
| Cells moved | 0 | 0 |
| Cells added | <= 3,020 | 730 |
| Cells removed | <= 6,040 | 181 |
| Cells resized | <= 20 | 1 |
| Nets rerouted | <= 3,000 | 1,936 |

ECO 2's and ECO 3's change figures from the frozen checks of run r28 (ECO
2's equal run r24's), and ECO 4's from run r40, against the goals written
before each change's first run (ECO 4's are twice its plan's estimate of 25
nets). ECO 2's are
twice an estimate revised before its first sign-off run (the plan's own
estimate was 232 cells and 55 nets); sign-off counts no fill, and ECO 2's
count leaves out the 17 `TIEHI` spares, whose only pin is open.

| Figure | ECO 2 goal | ECO 2 (r28) | ECO 3 goal | ECO 3 (r28) | ECO 4 goal | ECO 4 (r40) |
|---|---|---|---|---|
| Cells moved | 0 | 0 | 0 | 0 | 0 | 0 |
| Cells added | <= 532 | 259 | 0 | 0 | 0 | 0 |
| Cells removed | 0 | 0 | 0 | 0 | 0 | 0 |
| Cells resized | 0 | 0 | 0 | 0 | 0 | 0 |
| Nets rerouted | <= 300 | 151 | <= 92 | 56 | <= 50 | 29 |
| Setup at SS, `func` | >= +10 ps | +12.2 ps | >= +10 ps | +13.8 ps | >= +10 ps | +13.3 ps |
| Hold at FF | >= +5 ps | +9.0 ps | >= +5 ps | +8.6 ps | >= +5 ps | +9.0 ps |

The records in `runs/` name their commits, and `runs/runs.rst` has one line
a run. Run r11 traces where release 1.0's cells, slack and power went, run
r12 holds the recovery trials, runs r15 and r20 wrote `runs/signoff.csv`
(release 1.1's rows and the change's), and runs r16 and r21 met it. Runs
r24 and r26 wrote ECO 2's and ECO 3's rows, and run r28 met the rows of all
four configurations. The sign-off command writes the record only in a run
of its own, never under the release bars: run r22 renewed the change's rows
from release 1.2's build of run r21 with `--record`, and wrote the same file
byte for byte; run r31 renewed all of ECO 3's rows from release 1.3's
build of run r28 with a whole `--record` run (`SIGNOFF PASS`, 29 checks),
which changed only the wire length from run r26's and run r29's file.
Run r33 judged the tests added after release 1.3 on the same database
(function checks and gate-level simulation).

## What is closed and what is open

Closed for the configuration crossing (ECO 4): block 0 never uses a
configuration that the registers did not hold during the initialization
pass, on the 1.05 GHz part (run r40) and on the grade (run r42); the
sweep that shows the fault fails on release 1.3's RTL and passes on both;
the change in metal alone on release 1.3's database, with no cell changed,
29 nets rerouted against a goal of 50 and every own check passing; the
status registers read 0 across an APB reset inside a core reset and after
its release (two survivors of the focused mutants killed, run r43).

Closed for the 1.10 GHz grade: its database with ECO 4's RTL, built by
script from a clean checkout in the working build (runs r41 and r42); its
sign-off with its own goals (hold at FF +11.3 ps against +5 ps, logic
power 34.46 mW against 35.5 mW) in run r42; every own check of release
1.1's list on its database, with the pin contract and the spare rule
(`make grade-checks`); every port under its hand-off SDC at SS, TT and FF
(`sk_tready` +44.4 ps at SS, against +5.6 ps in release 1.3); every unit
bench on its copy, in CI too; its failing classes of run r34, each closed
by synthesis at 909 ps and the project's repairs, with no RTL change for
speed.

Closed for the 1.05 GHz part: every check of the sign-off command in both modes at all three
corners, under the release bars, for release 1.1, release 1.2, ECO 2 and
ECO 3 (release 1.3); the four-state reset check on the routed netlists of
all four (run r30); ECO 3's reset nets read back on the routed extraction,
each with at least 226 ps at its loads against the 60 ps that the edit's
rule asks on the placement estimate (run r32); a write made in the last
core cycle before `rst_n` rises, which reaches block 0 as the interface
says (*Verification*, section ECO 3 tests); the spares of ECO 2 with no start cell moved, removed
or resized, and the stall flag and threshold change of ECO 3 in metal alone
with no cell changed and every other wire held; the
`HOLD_CYCLES` change as an engineering change with no start cell moved; the
`sk_tvalid` shortfall under the hand-off SDC (in release 1.2); the 433
endpoints that failed after the clock tree in release 1.0 (run r11: scan_out buffers that held logic); the
cell and leakage recovery after routing; setup, hold and logic power
targets of 1.1; the 80 ps output slew limit, carried into the hand-off SDC
and Liberty.

Open, with their figures and reasons in `signoff/pending` and the records:

- Release 1.4 is not made. Its two release runs at one commit (`make
  release` and `make grade-release`, each from a fresh clone) have not
  been run. `make release` now judges five configurations one after
  another; run r28 took 268 minutes for four, and ECO 4's whole sign-off
  took about 40 minutes in run r40, so the pair may not fit a session of
  five and a half hours. The grade's only release run so far (run r38,
  commit `66b7069`) came before ECO 4. ECO 4's and the grade's databases
  and rows of `runs/signoff.csv` come from the working build (runs r40 and
  r42), not from a fresh clone.
- The grade's worst setup path is an `sk_tready` path at +4.1 ps at SS.
  Sign-off counts the port delays from a mean clock arrival about 10 ps
  later than the layout's, so the grade's ECO stage keeps 20 ps on those
  paths on the layout's view (run r41).
- Two pre-existing hazards of the crossing are open (design review, rows
  P5 and P6): a reset asserted asynchronously near the clock edge at which
  a hold register loads can load part of it while the other side takes a
  round. A mend needs a copy of each reset asserted on its own clock's
  edge for the hold's enable, and a change of the APB side's state
  machine, which is left for a layout run. RTL simulation cannot show
  either.
- Some cases of ECO 4 rest on reasoning and a model of the loop outside
  the project, not on a test: a write after a short APB reset early in the
  pass, a late `pclk` or `clk` at power-up, and a short core reset with a
  round in flight (rows P3, P7, P9 and P10). Focused mutants 30 and 104
  survive on release 1.3's lines of the crossing and are argued
  equivalent by hand (*Verification*, section ECO 4 tests).
- The throughput with two buckets of one bank colliding is 1,001 against
  1,000 on one fixed bank triple. The bank does one read-modify-write a
  cycle, so the steady state is exactly one descriptor a cycle (two cycles
  a beat), and the window gains its 1 from the first nine beats, taken one
  a cycle while the queues fill.
- The whole sign-off of ECO 4 (run r40) ran its tests before the status
  step of `reset_both` was added; run r43 judged the added step with the
  function checks and gate-level runs on the same database.
- The grade's clock tree uses only `BUFx4` and `BUFx8` to meet its power
  bar, so its `core_clk` latency to assume is 9 to 29 ps longer than the
  1.05 GHz part's (364 against 335 ps at SS in runs r42 and r40). A chip that takes the other
  part must balance its clock again and time the block with that part's
  views (integration notes, section *1.10 GHz grade*).
- The grade's synchronizers lose 43 ps of resolution time, and no MTBF is
  computed for either part, since the kit gives no resolution time
  constant.
- The grade's spares follow ECO 2's groups, but ECO 2's limit of two spare
  flops a clock leaf is not applied, because the tree builder places the
  sinks: two leaves took three.
- Run r34's script reads `sk_tvalid`'s output slack 41 ps lower than
  sign-off at 952 ps, with no cause found, so its port figures are its
  own; its classes are fitted to release 1.3's netlist.
- In two-state simulation (the tool that sign-off uses for the bench) the
  estimate join's unit bench fails with random X assignment, since it
  skips its first compare only on X; the project's simulator runs it from
  X and it passes (see `tools/README.rst`).
- CI takes 38.9 minutes (2,332 s) from a fresh clone with ECO 4 in it,
  over the 30-minute aim, measured twice (commits `8a33613` and `ea7cacc`)
  with whole sign-off runs and own checks on the same machine. It has not
  been timed on an idle machine since the grade joined it. See Building
  and testing.
- ECO 2's goals (532 cells, 300 nets) are twice an estimate revised after a
  trial route and before its first sign-off run; the plan's own estimate
  (232 cells, 55 nets) was missed on nets by 2.7 times (151), since the
  ties serve 8 pins each and the held routing moves the neighbours in the
  way. Both are in the specification and run r24.
- Logic power of release 1.3 and of ECO 4 is 33.89 mW against the 33.9
  mW bar (an estimate); the spares cost 0.07 mW, three times the plan's
  figure.
- ECO 3's `[frozen]` table names no `except`, where the request asked for
  the used spares: the sign-off refuses names that match no change, and the
  used spares keep master and place, so no kept check counts them (run
  r25). `make eco3-used` lists them with their functions.
- The held routing treats the clock trunks' non-default spacing as plain
  shapes; sign-off notes nets with a non-default rule held to the LEF's
  spacing.
- ECO 3's focused mutant configuration misses the all-modules bar (85%)
  in 4 of 10 draws (seeds 2, 5, 8 and 10), every survivor on release 1.1's
  or 1.2's logic. Six survivors of the drain got tests; 22 others are
  argued equivalent at the ports by hand, not by a proof tool; five on
  the drain's bank tokens are not answered (a measured margin of 10 to 12
  cycles, not a proof). The list is in *Verification*, section ECO 3
  tests.
- The ECO 3 tests added after release 1.3 were judged by the function
  checks and gate-level simulation on release 1.3's netlists (run r33),
  not by a whole sign-off run.

- The front's unit bench fails at seed 3 on release 1.1's files. Run r18
  found a bench fault, not an RTL one; the change's test patch adds the
  directed case that the bench lacked, and release 1.1's frozen bench keeps
  failing at that seed.
- The focused mutants of the change (*Verification*, section ECO 1 tests)
  leave survivors on release 1.1's lines of the APB block and the refresh
  loop, each with its reason; one of them (`prst` stuck at 0 in one draw)
  is proven equivalent (`make eco1-mutant-proof`).

- 124,182 placed cells in release 1.3 (123,906 in release 1.2, 123,357 in
  release 1.1) against at most 110,000. Synthesis with the `xp33` cells, which the area and power
  targets needed, gives 107,513 cells for release 1.1, and their weaker
  drive costs more repair buffers. Without them the trials ended at 115,268
  to 117,145 (run r12). ECO 1 adds 549 and ECO 2 276 spares; neither
  change made a further attempt on this miss.
- 20,267.3 um2 of cell area in release 1.3 (20,238.7 um2 in release 1.2,
  20,166.2 um2 in release 1.1,
  1.2 um2 over the 5% cut that was asked, 20,165 um2). The trials spread by
  about 20 um2 from one placement to the next. ECO 1 adds 72.5 um2 and
  ECO 2 28.6 um2, with no further attempt on this miss.
- Release 1.1 only: under the hand-off SDC, which has no common-path
  credit, its `sk_tvalid` output has -7.2 ps of setup at SS, where the
  project's constraints and sign-off give +12.3 ps. The integration notes
  say how much more a chip built with release 1.1 must leave the stream.
  Release 1.2 has +25.0 ps there.
- The layout's extraction reads about 9% more capacitance than sign-off's,
  so the layout's own setup figures are 3 to 13 ps pessimistic on the worst
  paths (run r11). No setting of the flow closes that gap, and the recovery
  after routing keeps a margin for it.
- The SRAM has a typical view only, so its paths, power and drop are
  estimates. The DRC deck samples 92 of 459 windows. The equivalence runs
  have their control rule off with two clocks, so glitches and crossings
  rest on the crossing check and the bench.
- Two planned parameters differ, with reasons in the records: 8 banks a row
  rather than 4 (run r01), and the drain paced every other cycle (*Design
  review*, row D3).

## Building and testing

The test command, which CI runs from a fresh clone, is:

    make ci

It builds the layout through detailed routing with its stage checks, then
runs the sign-off command's function checks (lock, design, bench, placement,
goals, mutants and coverage) with the routed DEF, the early sign-off of the
placed design, the equivalence of the last netlist with the RTL, the
four-state reset runs (RTL, synthesized and routed netlists) and the scan
shift through all 16 chains. It then
takes ECO 1 from release 1.1's final database through detailed routing with
its stage checks and runs the function checks of the change's configuration
(lock, design, bench, mutants and coverage on the patched copy), and takes
ECO 2 and ECO 3 through their held routing with their stage checks and
the keep-out (ECO 2's spare rule too), and runs ECO 3's function checks (lock,
design, bench, mutants and coverage on the copy with both sets of patches).
ECO 4 goes the same way on ECO 3's database, with its function checks on
the copy with ECO 4's patches too.
Beside all of this, CI takes the 1.10 GHz grade from synthesis through
detailed routing with its stage checks, the spare rule on its routed DEF
and its early sign-off of the placed design, and runs every unit bench
under `tests/unit` on the grade's copy (`make grade-ci`).
Every goal of the locked limits is judged in the first function run: the
throughput and drain goals from the bench's figures, and the die-area goal
from the placement check of the routed DEF (`build/layout/6_route.def`).
The four netlists are synthesized first. The sign-off runs then go in
the background beside the layout, each on 6 cores (ECO 1's, ECO 3's and
ECO 4's function checks at once, release 1.1's function checks and early sign-off
once its routing is done), and print their logs when they end.
`.ci/run` (with an empty HOME, from a fresh clone) passed at commits
`8a33613` and `ea7cacc` in 38.9 minutes (2,332 s) each, with ECO 4 in it
and a whole sign-off run and own checks of the other configurations on
the same machine. Before ECO 4 it passed at `2fe470e` in 25.7 minutes and
at `5c0fd33` in 30.1 minutes, with one and two whole sign-off runs beside
it. The runs differ in what else the machine was doing, so these figures
compare only roughly. The longest path is the layout of the five 1.05 GHz
databases one after another, since each change needs the whole database
before it. CI leaves to `make signoff` the whole sign-off runs of all six
configurations, ECO 2's, ECO 3's and ECO 4's frozen checks and goals,
the grade's goals (hold at FF, logic power), and the own checks after
routing of the changes and the grade (views, port budgets, pin contract,
equivalence, four-state and scan shift).

Other targets: `make synth`, `make place`, `make route`, `make views`
(release 1.1's GDS, LEF, Liberty, SPEF, netlist, SDC by mode and corner,
the Vt listing and a manifest under `build/views/`), `make
signoff-1050mhz` (the whole sign-off run on release 1.1's final layout and
the project's own checks, then the same for ECO 1, ECO 2, ECO 3 and ECO 4
on their databases), `make release` (the same under the release bars, then
release 1.4's views of the 1.05 GHz part from ECO 4's database and its
picture), `make worst-paths`
(the ten worst paths of the last sign-off run), `make cell-origins` (placed
cells and area of a layout checkpoint by origin and Vt, `CHECKPOINT=8_eco`
by default) and `make model` (the Murphi models, outside CI). For ECO 1: `make eco1-src`
(the patched copy), `make eco1-synth`, `make eco1` (the change's layout
stages to its GDS), `make eco1-checks` (its own checks and views),
`make eco1-views` (release 1.2's views and manifest under
`build/eco1/views/`), `make eco1-mutants`, `make eco1-mutant-proof` and
`make eco1-route-picture`. For ECO 2 and ECO 3: `make eco2` and `make eco3`
(their layout stages to the GDS), `make eco2-checks` and `make
eco3-checks` (own checks and views), `make eco3-src` and `make eco3-synth`
(the copy with both sets of patches and its netlist), `make eco3-mutants`,
`make eco3-used` (the spares that ECO 3 uses) and `make
eco3-route-picture`. ECO 4 has the same targets under `eco4-` (`make
eco4`, `make eco4-checks`, `make eco4-signoff`, `make eco4-views`, `make
eco4-mutants`, `make eco4-used` and `make eco4-route-picture`). For the 1.10 GHz grade: `make grade-src` (its copy
and design description at 909 ps), `make grade-synth`, `make grade` (its
layout to the GDS), `make grade-views` (its views and manifest under
`build/grade/views/`), `make grade-checks` (its own checks), `make
grade-signoff` (its sign-off and own checks), `make grade-release` (the same
under the release bars, then its views and picture), `make
grade-start-timing` (release 1.3's database timed with the grade's
constraints), `make grade-picture`, `make grade-spare-check` and `make
grade-run RULES='...'` (any other rule of the project on the grade). `make
check-lef-contract LEF_CONTRACT_LEF=FILE` holds a LEF to release 1.3's pin
contract, and `make unit-benches` runs every unit bench (on ECO 3's copy
unless `UNIT_SRC` names another). `make signoff` judges all six
configurations: the 1.05 GHz part's five (`make signoff-1050mhz`) one after
another, with the grade's synthesis and layout beside them, and then the
grade, so that no two whole sign-off runs overlap; `make release` is the
1.05 GHz part's alone. The layout repeats exactly at a fixed thread count;
the release runs used `THREADS=8 LAYOUT_THREADS=8`, and the grade pins its
own (`GRADE_THREADS`, 8).

The project needs the machine's `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Yosys
(one proof among the change's checks), rumur and Python 3, and the ASAP7
platform of OpenROAD-flow-scripts. The technology
set-up without SLVT is generated at build time by `tech/make_platform.py`.

## Documents

The documents are in `doc/`: *Jhelum-FSB specification* (pipeline, sizes,
floorplan, clocking, layout repair and recovery), *Jhelum-FSB interface*
(ports, registers, stream format and resets), *Design review*,
*Verification*, *Model checking*, *Netlist checks*, *Integration notes* and
*Jhelum-FSB releases*. The runs are in `runs/`, with a table of every run and
a record of each one that decided something.
