Run r29: ECO 3's record renewed from release 1.3's build
========================================================

Run r29 is ``signoff run signoff/jhelum_fsb_eco3.toml --record --only
slack,power --out build/signoff/eco3-record`` in the clone and build of run
r28 (commit ``7a57353``), started once that run's ECO 3 sign-off had ended.
It took 17 minutes (1,008 s) and ended::

    PASS  slack        42 of 42 items passed, 894 s
    PASS  power        4 of 4 items passed, 1004 s
    N/A   record       4 figures were written to runs/signoff.csv, not compared
    figures: power_mw=292.87 period_ns=0.952 setup_slack_ns=0.013752 hold_slack_ns=0.008614
    SIGNOFF PARTIAL jhelum_fsb_eco3 (not signed off): 2 passed; not applicable: record; not run: ...

With ``--only`` the command renews only the figures of the checks that it
ran. The file that it wrote changes three of ECO 3's rows from run r26's
(``hold_slack_ns`` 0.008756 to 0.008614, ``power_mw`` 292.866 to 292.867,
``setup_slack_ns`` 0.012584 to 0.013752) and equals the committed file
everywhere else; those are the figures of run r28's ECO 3 sign-off. ECO 3's
other rows stay run r26's: every one of them equalled run r28's at the
printed precision, but for ``wire_length_um`` (1.21539e+06 recorded,
1,215,443.6 measured, within 2%).

Not run
-------

A whole ``--record`` run of ECO 3's configuration (57 minutes in run r26)
was not run on release 1.3's build, so the rows of the checks left out
(``routing`` among them) were not renewed. The rows of the other three
configurations were written by runs r15, r20 and r24 on final DEFs that
run r28 rebuilt byte for byte.
