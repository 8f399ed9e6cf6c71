Run r37: the grade's sign-off with its record
=============================================

Run r37 is ``signoff run signoff/jhelum_fsb_1100mhz.toml -j 8 --record`` on
the working build of the grade at commit ``2fe470e``, the database of run
r36's last step (final DEF sha256 ``d6858a2d...07b9``, which run r38 built
again from a fresh clone byte for byte). It wrote the grade's rows of
``runs/signoff.csv``. Its first attempt was stopped for want of memory when
run r38's whole sign-off started beside it, and this run went alone.

It ended ``SIGNOFF PASS`` with 28 checks passed and 5 not applicable (frozen, antenna, rebuilt, levels, faults), and the record item wrote 17 figures. It took 44 minutes (2,637 s) with a peak resident size of 13.6 GB, with the grade's CI run from a fresh clone on the machine beside it::

    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS jhelum_fsb_1100mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - The grade (r37)
     - Release 1.3 (r28)
   * - setup at SS, ``func`` and ``shift``
     - +14.9 ps, +256.6 ps
     - +13.8 ps, +280.1 ps
   * - hold at FF, TT, SS
     - +11.7, +19.8, +31.0 ps
     - +8.6, +20.3, +35.8 ps
   * - logic power on the workload, total
     - 34.92 mW (bar 35.5), 300.2 mW
     - 33.89 mW (bar 33.9), 292.9 mW
   * - clock power, leakage
     - 8.69 mW, 3.127 mW
     - 8.91 mW, 3.128 mW
   * - placed cells, cell area
     - 125,071, 20,347.1 um2
     - 124,182, 20,267.3 um2
   * - synthesized cells, registers
     - 106,880, 33,479
     - 107,925
   * - clock latency at SS, clock pin slew
     - 421.1 ps, 47.5 ps
     - -
   * - static drop
     - 1.14%
     - 1.11%

The own checks of the grade (``make grade-checks``) passed on the same
database before this run: Vt by instance (91.23% RVT, no SLVT, DEF and GDS
the same), equivalence with the grade's RTL, four-state runs on the RTL,
the synthesized and the final netlist, the scan shift through 16 chains,
the floorplan and scan rules, the spare rule (33,475 flops in chains, 26
tied spares out), the stage check, the port budgets under the hand-off SDC
at SS, TT and FF in both modes (worst +44.1 ps at SS; ``sk_tready`` +54.2
ps, ``sk_tvalid`` +74.2 ps), the pin contract (700 pins, 778 shapes, no
difference) and 16 unit bench runs.

The largest output slew at SS under the hand-off SDC is 46.9 ps, and the
grade's ``core_clk`` latency to assume is 419, 306 and 241 ps at SS, TT and
FF, against release 1.3's 336, 249 and 201 ps.
