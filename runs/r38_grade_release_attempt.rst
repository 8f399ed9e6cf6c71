Run r38: the grade's first release run, without its record
==========================================================

``make grade-release THREADS=8 LAYOUT_THREADS=8`` ran from a fresh clone of
commit ``66b7069`` with an empty build folder: the grade from synthesis to
the GDS, its sign-off under the release bars, its own checks, its views and
its picture. It took 54 minutes (3,245 s) with a peak resident size of
14.5 GB, and it failed.

The grade's layout took 7 minutes (synthesis 18.6 s, placement 40.5 s, tree
87.3 s, routing 79.6 s, ECO stage 200.0 s), and its final DEF is byte for
byte the working build's (sha256 ``d6858a2d...07b9``), which had been made
at 8 threads as well, and equal to the 4-thread trial of run r36.

The sign-off passed 28 checks and failed one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for jhelum_fsb_1100mhz: run once with --record, and commit it
    SIGNOFF FAIL jhelum_fsb_1100mhz (not signed off): 28 passed; failed: record; ...

The record run of the same database had been started in the working build
beside it (run r37's first attempt). This run's layout was faster than
planned, so its whole sign-off run started while the record run was still
going, and the kernel stopped the record run for want of memory::

    Out of memory: Killed process 15951 (python3) total-vm:14538768kB, anon-rss:10013860kB ...

That is the case of row N1 of the design review: whole sign-off runs must
go one at a time. Run r37 then ran again alone.

The own checks all passed (Vt by instance in the DEF and the GDS,
equivalence, four-state on the RTL, synthesized and final netlists, scan
shift through 16 chains, floorplan and scan rules, spare rule, stage
check, port budgets under the hand-off SDC, pin contract, 16 unit bench
runs) but one: the logic power check read 34.92 mW against 35.5 mW and
then could not write its report, since no check had made the grade's
checks folder yet::

    FileNotFoundError: [Errno 2] No such file or directory: 'build/grade/checks/logic_power.txt'

The rule now makes the folder. The views and their manifest were written
(release ``Jhelum-FSB 1.4 at 1.10 GHz``, 21 files, commit ``66b7069``):

.. code-block:: text

    stage: 8_eco (build/grade/layout/8_eco.odb, 386844420 bytes, sha256 8c677857...)
       252082006  fcce5da9...0062  jhelum_fsb.gds
      113555  3d2b0831...743c  jhelum_fsb.lef

This is not release 1.4's grade run. That run must come after the record
is committed, at the same commit as the 1.05 GHz part's ``make release``.
