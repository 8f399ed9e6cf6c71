# Jhelum-FSB

Jhelum-FSB is the flow sketch builder behind the parser of an 800 GbE capture
port. It takes two flow descriptors a cycle, counts each into a count-min
sketch of three rows of 512 buckets held in 24 SRAM banks, tracks the eight
heaviest flows, and at every block-close marker streams the closed copy of the
sketch (389 beats of 256 bits) to the storage writer while the next block is
counted in the other copy. It is built in ASAP7 without SLVT cells at
1.05 GHz, as one flat level of about 124,000 cells and 24 macros.

![Placed layout: three bands of eight SRAMs in facing pairs, the west column
for ingress and dispatch, the east column above the south-east keep-out for
the merger, tracker and drain](runs/r02_placed.png)

*Placed design of run r02 (SRAMs in pairs facing their bank channels, pins on
the west, north and east edges, keep-out at the south-east corner).*

**RTL freeze** is declared at commit `bc4f678`, with the outline of the
specification (die 268.272 x 167.670 um, core 261.144 x 163.350 um, from
23,880 um2 synthesized).

**Status: not signed off.** The layout reaches a routed, filled GDS with no
router markers. The second whole sign-off run (r06, commit `5e24641`) passed
26 checks, slack in both modes at SS, TT and FF among them, and left one
open: the kit's DRC deck found 332 V1 corner-spacing markers beside the power
grid's via stacks. The reworked grid (M2 rails over the M1 rails, run r04)
clears them on the checked windows, but no whole run has been made on it
yet. The two other failures of r06 were pending rows for items that already
passed, since removed. Each run and its open items are in `runs/`.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.952 ns, setup slack >= 0 | +47.3 ps (sign-off, `func`; `shift` +311 ps) | r06 |
| Hold at SS, TT and FF | >= 0 | +5.5 ps (FF), +14.9 ps (TT), +25.4 ps (SS) | r06 |
| Throughput, buckets spread | >= 2,000 descriptors per 1,000 cycles | 2,000 | r06, bench run `workload` |
| Throughput, two buckets of one bank colliding | >= 1,000 descriptors per 1,000 cycles | 1,870 | r06, bench run `collide` |
| Drain after a close marker | <= 2,000 cycles | 1,097 (longest), 798 with blocks 2 us apart | r06, bench runs `collide` and `workload` |
| SLVT instances | 0 | 0 (netlist and GDS) | r05, `make vt-report` |
| RVT share of logic instances | >= 30% | 85.3% of 124,150 | r05, `make vt-report` |
| Starting utilization | 62% | 62.0% (core 261.1 x 163.4 um, die 268.3 x 167.7 um) | r02 |
| Outline | 1.6:1 | 1.600 | r02 |
| Router DRC markers | 0 | 0 | r06 |
| Kit DRC deck beyond a stock block | 0 | 0 on two draws of the checked windows, after M2 rails (332 before) | r04 (r06 still had 332) |
| Static IR drop per rail | <= 3% | 1.11% VDD, 0.84% VSS (sign-off `ir`, at 295 mW on the workload; an estimate, since the SRAM power is stated, not modelled) | r04 |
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
