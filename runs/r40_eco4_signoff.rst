Run r40: ECO 4's sign-off with its record
=========================================

Run r40 judged ECO 4 with the round tag's clear (design review, row P7)
at commit ``cb5fb64``, on the working build of run r39, whose release 1.3
database is run r28's. ``make eco4 THREADS=8 LAYOUT_THREADS=8`` rebuilt
the change from the edit on: 9 spares, 29 nets touched and rerouted, no
cell changed, final DEF sha256 ``79927c96...7f4c`` (odb ``d4799af8...1b7b``).
Then ``make eco4-signoff THREADS=8 LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record``
ran the whole sign-off, which wrote the configuration's 17 rows of
``runs/signoff.csv``, and the change's own checks.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 575 s
   PASS  slack        42 of 42 items passed, 863 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jhelum_fsb_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or bar
     - Release 1.3 (r28)
     - ECO 4, r39
     - ECO 4, r40
   * - Cells added, removed, resized, moved
     - 0
     - -
     - 0
     - 0
   * - Nets rerouted
     - <= 50
     - -
     - 27
     - 29
   * - Setup at SS, ``func``
     - >= +10 ps
     - +13.8 ps
     - +13.4 ps
     - +13.3 ps
   * - Hold at FF
     - >= +5 ps
     - +8.6 ps
     - +9.0 ps
     - +9.0 ps
   * - Logic power on the workload (estimate)
     - <= 33.9 mW
     - 33.89 mW
     - 33.89 mW
     - 33.89 mW
   * - Collide figure (fixed bank triple)
     - >= 1,000
     - 1,870 (moving banks)
     - 1,001
     - 1,001
   * - RTL simulation of the twelve runs
     - <= 40 s
     - 23.5 s (r33)
     - 29.7 s
     - 18.7 s

The bench's runs took 18.7 s here and 29.7 s in run r39, on a machine
that ran the grade's layout beside it in both. Lines are 99.7% covered,
branches 98.5%, and every drawn mutant and control mutant was killed.

Own checks
----------

``make eco4-checks``, in the same target, on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Vt listing of the DEF and the GDS
     - PASS, no SLVT, GDS and DEF agree instance by instance
   * - Keep-out, floorplan and scan targets, spare rule, stage check
     - PASS each
   * - Equivalence of the final netlist with ECO 4's RTL
     - PASSED
   * - Four-state runs (RTL, synthesized and routed netlists)
     - PASSED each
   * - Scan shift
     - PASSED, 16 chains (chains 5 and 15 one flop longer)
   * - Views: port slacks against the project's constraints, port budgets
     - PASS at SS, TT and FF in both modes; the worst setup under the
       hand-off SDC is +1.4 ps at SS inside the block (release 1.3: +1.3
       ps), the largest output slew 47.5 ps (``sk_tdata[99]``)
   * - Reset nets read back at SS on the views' extraction (60 ps bar)
     - ``net72205`` 9,140.0 ps, ``net76887`` 307.1 ps
   * - Focused mutants (``signoff/jhelum_fsb_eco4_mutants.toml``)
     - FAIL at first, then PASS (13 of 13 items)

The focused mutant configuration first kept ``fsb_beat_buffer`` and
``fsb_clock_gate``, which have no instance outside other kept modules, and
the sign-off failed those two entries:

.. code-block:: text

   FAIL  mutants      13 of 15 items passed, 206 s
           fail keep/fsb_beat_buffer: the design has 0 instances of this module
           fail keep/fsb_clock_gate: the design has 0 instances of this module

With the two entries taken out it passed, with four survivors, all on
lines of the crossing that release 1.3 already had:

.. code-block:: text

   survivor 30 (all): fsb_config_cdc.sv:125: u_cdc.clk inverted at pin clk of u_cdc.u_request_sync
   survivor 104 (control): fsb_config_cdc.sv:145: u_cdc.settled stuck at 1 in 'settled && request_sync != acknowledge'
   survivor 107 (control): fsb_config_cdc.sv:72: apb_reset_n stuck at 1 in 'if (apb_rst) begin'
   survivor 109 (control): fsb_config_cdc.sv:168: u_cdc.new_request stuck at 1 as the condition of 'acknowledge <= request_sync;'

No mutant on ECO 4's own lines (the tag, the primed flag and the fresh
round) survived. *Verification*, section ECO 4 tests, says what became of
the four.
