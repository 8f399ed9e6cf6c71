Run r33: ECO 3's new tests on release 1.3
=========================================

ECO 3's test patch gained the tests for a write made late in a core reset
and for six mutant survivors of the drain (*Verification*, section ECO 3
tests). No database changed. Run r33 judged the new tests on release 1.3's
netlists at commit ``1856ee2``, in the working build, whose ECO 3 final DEF
is run r28's (sha256 ``fa3df3f6...``).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco3-ci-function SIGNOFF_CORES='-j 8'`` (lock, design, bench,
       mutants, coverage)
     - PASS in each; 23.5 s of RTL simulation for the twelve runs
       (``rtl_simulation_s``, limit 40 s), lines 99.7%, branches 98.5%,
       mutants 100% and control mutants 100%
   * - ``signoff run signoff/jhelum_fsb_eco3.toml --only gatesim -j 8``
     - PASS, 24 of 24 items (the twelve runs on the synthesized and the
       final netlist), 842 s

The focused mutant draws of the new tests are in *Verification*, section
ECO 3 tests: the all-modules bar is met in 6 of 10 draws, 4 before.

Not run
-------

A whole sign-off run with the new tests was not made. The checks that read
the tests are the five above and gatesim, and the rest of run r31 judged
the same database.
