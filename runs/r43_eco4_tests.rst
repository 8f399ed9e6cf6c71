Run r43: ECO 4's tests with the status step
===========================================

ECO 4's test patch gained the status step of ``reset_both`` (*Verification*,
section ECO 4 tests) after run r40. No database changed. Run r43 judged the
tests on ECO 4's netlists at commit ``12f9b34``, in the working build of run
r40 (final DEF ``79927c96...7f4c``).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/jhelum_fsb_eco4.toml --only
       lock,design,bench,mutants,coverage,gatesim -j 6``
     - PASS in each; 18.3 s of RTL simulation for the twelve runs (limit
       40 s), lines 99.7%, branches 98.5%, mutants 100% and control
       mutants 100%; gatesim 24 of 24 (the twelve runs on the synthesized
       and the final netlist)
   * - ``make eco4-mutants`` (the focused configuration)
     - PASS, 13 of 13 items; all mutants 96.7% (29 of 30) and control
       mutants 95% (19 of 20), where the sweep alone left 85% (17 of 20)

The two survivors left are 30 and 104, on release 1.3's lines of the
crossing, and *Verification* gives the argument for each. The whole
sign-off of run r40 ran the tests without the status step; no whole run
was made with it on ECO 4's database. The grade's run r42 has it.
