# Jhelum-FSB

Jhelum-FSB is the flow sketch builder behind the parser of an 800 GbE capture
port. It takes two flow descriptors a cycle, counts each into a count-min
sketch of three rows of 512 buckets held in 24 SRAM banks, tracks the eight
heaviest flows, and at every block-close marker streams the closed copy of the
sketch (389 beats of 256 bits) to the storage writer while the next block is
counted in the other copy. It is built in ASAP7 without SLVT cells at
1.05 GHz, as one flat level of about 125,500 cells and 24 macros.

![Placed layout: three bands of eight SRAMs in facing pairs, the west column
for ingress and dispatch, the east column above the south-east keep-out for
the merger, tracker and drain](runs/r02_placed.png)

*Placed design of run r02 (SRAMs in pairs facing their bank channels, pins on
the west, north and east edges, keep-out at the south-east corner).*

**RTL freeze** is declared at commit `bc4f678`, with the outline of the
specification (die 268.272 x 167.670 um, core 261.144 x 163.350 um, from
23,880 um2 synthesized).

**Status: signed off.** Run r07 (`make signoff` from a fresh clone at
commit `a1cba0a`) ended `SIGNOFF PASS`: 29 checks passed, both modes at SS, TT
and FF, and every own check passed (Vt report, floorplan and scan rules,
keep-out, equivalence, four-state reset, scan shift, stage check). Figures
that rest on the SRAM's typical-only view are estimates, and hold at FF has
3.3 ps to spare.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.952 ns, setup slack >= 0 | +52.9 ps (sign-off, `func`; `shift` +329 ps) | r07 |
| Hold at SS, TT and FF | >= 0 | +3.3 ps (FF), +14.2 ps (TT), +22.0 ps (SS) | r07 |
| Throughput, buckets spread | >= 2,000 descriptors per 1,000 cycles | 2,000 | r07, bench run `workload` |
| Throughput, two buckets of one bank colliding | >= 1,000 descriptors per 1,000 cycles | 1,870 | r07, bench run `collide` |
| Drain after a close marker | <= 2,000 cycles | 1,097 (longest), 798 with blocks 2 us apart | r07, bench runs `collide` and `workload` |
| SLVT instances | 0 | 0 (netlist and GDS) | r07, `make vt-report` |
| RVT share of logic instances | >= 30% | 85.5% of 125,546 | r07, `make vt-report` |
| Starting utilization | 62% | 62.0% (core 261.1 x 163.4 um, die 268.3 x 167.7 um) | r02 |
| Outline | 1.6:1 | 1.600 | r02 |
| Router DRC markers | 0 | 0 | r07 |
| Kit DRC deck beyond a stock block | 0 | 0 (332 before the M2 rails of r04) | r07 |
| Static IR drop per rail | <= 3% | 1.11% (sign-off, at 295 mW on the workload; an estimate, since the SRAM power is stated, not modelled) | r07 |
| Synthesized cells | planned 85,000 | 103,662 | r01 |

Figures that rest on the SRAM's typical-only Liberty view (every path into or
out of a macro) are estimates. Each row names its run, and each record in `runs/` names its commit.

## Building and testing

The test command, which CI runs from a fresh clone, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, goals,
mutants and coverage), the layout through detailed routing with its stage checks, the early
sign-off of the placed design, the equivalence of the last netlist with the
RTL, the four-state reset run and the scan shift through all 16 chains.

Other targets: `make synth`, `make place`, `make route`, `make views` (GDS,
LEF, Liberty and SPEF by corner, netlist, SDC under `build/views/`), `make
signoff` (the whole sign-off run on the final layout, then the project's own
checks) and `make model` (the Murphi models, outside CI).

The project needs the machine's `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, rumur and
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts. The technology
set-up without SLVT is generated at build time by `tech/make_platform.py`.

## Documents

The documents are in `doc/`: *Jhelum-FSB specification* (pipeline, sizes,
floorplan and clocking), *Jhelum-FSB interface* (ports, registers, stream
format and resets), *Design review*, *Verification*, *Model checking*,
*Netlist checks* and *Integration notes*. The runs are in `runs/`, with a table
of every run and a record of each one that decided something.
