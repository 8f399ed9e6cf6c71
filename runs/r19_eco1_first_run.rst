Run r19: the first run of ECO 1
===============================

Run r19 was the first run of ECO 1's layout stages end to end, on the
rebuilt database of release 1.1 (final DEF byte for byte run r16's, sha256
``51b6b8b39ed8c971f2473f19e43501172af2a612610fc23ebb2d70ce843f0776``) and
the netlist that the frozen synthesis script gives for the patched copy.
The goals of the change had been written into its sign-off configuration
before it (commit ``c53892e``).

The netlist stage carried the changed cones into the database and the
placement stage stopped::

    eco1: added 591 cells (100 registers and clock gates), removed 181, 33 register inputs reconnected
    eco1: 591 new cells to place
    [ERROR STA-0574] detailed_placement -max_displacement wants a whole number from 0, not '10.0 10.0'.
    eco1: legalization widened to 20.0 um
    ...
    Error: eco1_place.tcl, 81 eco1: no legal place within 60.0 um (eco1: legalization of the new cells failed: STA-0574)

Cause and fix
-------------

The netlist stage did what the plan said: 591 new cells (the 99 flops, the
clock gate and 491 gates), 181 cells swept from the dead cones of the APB
read multiplexer, and 33 register inputs moved to the new cones. The
placement stage legalized the new cells in windows that it widened in steps
of 10 um, and it passed each window to the legalizer as a pair of real
numbers, which the legalizer refuses. Every step failed the same way, so
the stage gave up at its last window. The windows are now whole microns,
and the next run placed every new cell with every start cell held.

The same run's estimate from the netlists, written before it, had 591 cells
added, 162 gates removed and about 1,334 nets rerouted, against the
specification's 591 logic cells, 169 gates and 1,500 nets.

Not checked
-----------

Run r19 stopped at placement, so nothing after it ran.
