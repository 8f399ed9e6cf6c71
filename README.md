# Jhelum-FSB

Jhelum-FSB is the flow sketch builder behind the parser of an 800 GbE capture
port. It takes two flow descriptors a cycle, counts each into a count-min
sketch of three rows of 512 buckets held in 24 SRAM banks, tracks the eight
heaviest flows, and at every block-close marker streams the closed copy of the
sketch (389 beats of 256 bits) to the storage writer while the next block is
counted in the other copy. It is built in ASAP7 without SLVT cells at
1.05 GHz, as one flat level of 117,535 placed cells and 24 macros.

![Routed block of release 1.0: signal and clock wires over the whole core,
pins on the west, north and east edges, and the empty keep-out at the
south-east corner](runs/r10_routed.png)

*Routed block of run r10, the release run: signal and clock wires on M2 to
M7 (the supply grid and the cells are left out), the descriptor pins on the
west edge, the stream pins on the east edge, and the 30 x 30 um keep-out at
the south-east corner. Drawn by `make route-picture` with
`scripts/route_picture.tcl`.*

**Release 1.0** is commit `d380a6b`. Run r10 (`make release` from a fresh
clone of that commit) ended `SIGNOFF PASS` under the release bars: 28 checks
passed, both modes at SS, TT and FF, the outline goal included, and every own
check passed (Vt report, floorplan and scan rules, keep-out, equivalence,
four-state reset, scan shift, stage check). The hand-off views and their
manifest were built in the same run. The release note is *Jhelum-FSB
release 1.0* in `doc/`. The RTL has been frozen since commit `bc4f678`, with
the outline of the specification (die 268.272 x 167.670 um, core
261.144 x 163.350 um).

## Targets and results

All figures are from run r10 at commit `d380a6b` unless the row says
otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.952 ns, setup slack >= 0 | +38.3 ps (sign-off, `func`; `shift` +321.4 ps) | r10 |
| Hold at SS, TT and FF | >= 0 | +5.4 ps (FF), +21.8 ps (TT), +34.6 ps (SS), both modes | r10 |
| Throughput, buckets spread | >= 2,000 descriptors per 1,000 cycles | 2,000 | r10, bench run `workload` |
| Throughput, two buckets of one bank colliding | >= 1,000 descriptors per 1,000 cycles | 1,870 | r10, bench run `collide` |
| Drain after a close marker | <= 2,000 cycles | 1,097 (longest), 798 with blocks 2 us apart | r10, bench runs `collide` and `workload` |
| Outline (die area of the RTL freeze) | 44,980 to 44,982 um2 | 44,981 um2 (268.272 x 167.670 um) | r10 |
| SLVT instances | 0 | 0 (DEF and GDS, instance by instance) | r10, `make vt-report` |
| RVT share of logic instances | >= 30% | 85.03% of 117,535 | r10, `make vt-report` |
| Starting utilization | 62% | 62.0% (core 261.1 x 163.4 um) | r02 |
| Outline aspect | 1.6:1 | 1.600 | r02 |
| Router DRC markers | 0 | 0 | r10 |
| Kit DRC deck beyond a stock block | 0 | 0 (92 of 459 windows sampled) | r10 |
| Static IR drop per rail | <= 3% | 1.11% at 294.7 mW on the workload (estimate) | r10 |
| Hold cells | as few as the interface needs | 893 (9,308 in run r07) | r09 |
| Synthesized cells | planned 85,000 | 103,638 | r10 |

Figures that rest on the SRAM's typical-only Liberty view (every path into or
out of a macro, power and IR drop) are estimates. The records in `runs/` name
their commits, and `runs/runs.rst` has one line a run.

## What is closed and what is open

Closed: every check of the sign-off command in both modes at all three
corners, under the release bars, with nothing pending; the hold repair at its
cause (run r09: scan chains in clock tree order, delay cells, no padding); the
stand-alone hand-off views, checked port by port against the project's own
constraints and read back as an integrator would.

Open, and written down in the records and the integration notes:

- The block has 117,535 placed cells, over the 110,000 planned for one
  sign-off run. Most of the excess is setup repair's buffers. The whole run
  still fits the machine.
- The SRAM has a typical view only, so its paths, power and drop are
  estimates. The DRC deck samples 92 of 459 windows. The equivalence runs have
  their control rule off with two clocks, so glitches and crossings rest on
  the crossing check and the bench.
- The project's own constraints take their port budgets from the sign-off
  command's mean-arrival helper, whose reference pin gives output ports
  common-path credit (up to 31 ps at SS on the `scan_out` ports in run r10).
  The hand-off SDC has none.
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
four-state reset run and the scan shift through all 16 chains. Every goal of
the locked limits is judged in that one function run: the throughput and
drain goals from the bench's figures, and the die-area goal from the
placement check of the routed DEF (`build/layout/6_route.def`).

Other targets: `make synth`, `make place`, `make route`, `make views` (GDS,
LEF, Liberty, SPEF, netlist, SDC by mode and corner, the Vt listing and a
manifest under `build/views/`), `make signoff` (the whole sign-off run on
the final layout, then the project's own checks), `make release` (the same
under the release bars, then the views and the picture), `make worst-paths`
(the ten worst paths of the last sign-off run) and `make model` (the Murphi
models, outside CI).

The project needs the machine's `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, rumur and
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts. The technology
set-up without SLVT is generated at build time by `tech/make_platform.py`.

## Documents

The documents are in `doc/`: *Jhelum-FSB specification* (pipeline, sizes,
floorplan and clocking), *Jhelum-FSB interface* (ports, registers, stream
format and resets), *Design review*, *Verification*, *Model checking*,
*Netlist checks*, *Integration notes* and *Jhelum-FSB release 1.0*. The runs
are in `runs/`, with a table of every run and a record of each one that
decided something.
