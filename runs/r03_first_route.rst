Run r03: first routed layout
============================

Run r03 takes the placed design of r02 through the clock tree, repair at SS
and FF, global and detailed routing, fill and the GDS merge. It was made by
``.ci/run`` in a fresh clone at commit ``3011009`` (8 threads); the clock tree
took 66 s and routing 71 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After repair
     - Routed and extracted
   * - Setup WNS at SS
     - -17.3 ps
     - +24.0 ps
     - +25.2 ps
   * - Hold WNS at SS
     - -44.8 ps
     - +26.9 ps
     - +27.1 ps
   * - Hold WNS at FF
     - -35.4 ps
     - +8.0 ps
     - +6.3 ps
   * - Router markers
     - none
     - none
     - 0

Global routing ended with no overflow. The SRAM clock pins arrive 48.6 ps
(mean over the 24 macros) ahead of their bank registers at SS and 25.2 ps at
FF, and no SRAM input needed a hold buffer (3,503 of 3,504 inputs have none).

Hold repair still added 6,487 buffers: 4,981 after registers, 1,248 after
ports and 258 after logic. The port share comes from minimum input delays of
0 against the tree's insertion delay. The register share is not yet explained
and is the first thing to read in the hold report, since it brings the block
to 124,150 cells, above the 110,000 that one sign-off run was planned for. The
whole sign-off run (r05) still fitted the machine.
