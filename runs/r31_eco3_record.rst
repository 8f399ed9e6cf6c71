Run r31: ECO 3's whole record from release 1.3's build
======================================================

Run r31 is ``signoff run signoff/jhelum_fsb_eco3.toml --record --out
build/signoff/eco3-record-full`` in the clone and build of run r28 (commit
``7a57353``, ECO 3's final DEF sha256 ``fa3df3f6...``), with no other
sign-off run beside it. It took 66 minutes (3,944 s) and ended::

    PASS  frozen       9 of 9 items passed, 986 s
    PASS  slack        42 of 42 items passed, 2009 s
    PASS  routing      6 of 6 items passed, 3297 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=20267 wire_length_um=1.2154e+06 power_mw=292.87
      period_ns=0.952 setup_slack_ns=0.013752 hold_slack_ns=0.008614 ...
    SIGNOFF PASS jhelum_fsb_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed, as in run r28's ECO 3 sign-off under the release bars.
The file that it wrote differs from the committed one (run r26's rows with
run r29's timing and power) in one row, ``wire_length_um``, from
1.21539e+06 to 1.21544e+06 (run r28's routed wire). Every row of ECO 3 now
comes from release 1.3's build. The rows of release 1.1, ECO 1 and ECO 2
stay those of runs r15, r20 and r24, whose final DEFs run r28 rebuilt byte
for byte.

The bench, coverage and mutant checks of this run used the tests of commit
``7a57353``. The tests added after the release were judged on the same
database by the function checks and the gate-level check of run r33.
