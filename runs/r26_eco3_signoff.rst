Run r26: ECO 3's sign-off
=========================

Run r26 judged ECO 3's database with ``signoff run
signoff/jhelum_fsb_eco3.toml --record`` at commit ``6494478``. The
database is the one that make built at commit ``2f2ebe8`` (final DEF sha256
``3dbd9f0e...4340db``, the same at ``a2d616f``), on ECO 2's final database of
run r24, with the copy under ``build/eco3/src`` made again with both sets of
patches.

::

    PASS  frozen       9 of 9 items passed, 909 s
    PASS  slack        42 of 42 items passed, 1457 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jhelum_fsb_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The change's figures against its goals, which were written before its first
run (run r25), and against the plan:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Goal
     - Run r26
   * - Cells added, removed, resized, moved
     - 0
     - 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 46
     - at most 92
     - 56 (58 touched by the edit)
   * - Setup at SS, ``func``
     - -
     - at least +10 ps
     - +12.6 ps (ECO 2: +12.2)
   * - Hold at FF
     - -
     - at least +5 ps
     - +8.8 ps (ECO 2: +9.0)

The frozen check kept the base layers (every cell, fill too, of the same
master in the same place), the placement and the clock tree, and M8 and M9,
with no except.

Own checks
----------

``make eco3-checks`` (on the same database, while the sign-off ran) passed
the Vt report (92.25% RVT of 124,182, no SLVT), the keep-out, the
equivalence with the patched RTL (eqcheck, registers paired freely, 513 s),
the four-state runs, the scan shift through all 16 chains at their new
lengths, the floorplan and scan rules, the stage check and the focused
mutants (17 of 17). It failed the spare rule of ECO 2, which wants every
spare out of the chains, on the three used flops; the rule now takes the
change's list of used spares, which must be in chains (commit ``375fa2e``),
and passes. It failed the port budgets of ECO 3's views::

    func   ss       700               -1.0  sk_tvalid                     35.9  scan_in[4]
    FAIL: func ss: sk_tvalid setup -1.0 ps
    FAIL: func ss: clk setup -1.0 ps
    PORT BUDGETS FAIL

ECO 2's views gave ``sk_tvalid`` +24.0 ps there. The stall flag's ``OA21``
reads ``out_valid``'s inverted output (net ``_3812_``), which also drives
the ``sk_tvalid`` gate and the drain's ``advance``; the net gained that
pin, and the held routing rerouted it in full. The views' own timing also
reads the ``sk_tready`` cone at -6.2 ps (ECO 2's views: +0.6 ps), where the
layout's extraction in the change's finish stage read +7.4 ps and sign-off
above reads +12.6 ps for the block. The miss stands in ``signoff/pending``
(``eco3_port_budgets``). A metal-only change can add or size no cell, so the
next attempt reads the stall condition from another net (the drain's
``advance`` is high exactly when no beat is held) and judges the views
before sign-off.

Not checked
-----------

ECO 3's configuration has not been run under the release bars, and the
views of ECO 3 were not written by a release run.

Correction
----------

Run r27 read the path to ``sk_tvalid`` and found another cause than the
one above: the flag's ``NOR2`` took its reset from ``net67511``, which also
resets the ``sk_tvalid`` gate, and that net's one more pin and full reroute
cost the output 23 ps. Net ``_3812_`` is not on the failing path. Run r27
moved the reset tap and the views meet every budget.
