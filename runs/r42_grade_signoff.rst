Run r42: the grade's sign-off with its record, after the port paths step
========================================================================

Run r42 judged the grade after the ECO stage gained the port paths step
(run r41), at commit ``12f9b34``, in the working build. ``make grade-gds
THREADS=8 LAYOUT_THREADS=8`` ran only the ECO stage and those after it.
The step ran before each save of the change and, after the Vt recovery,
took 38 paths and 97 cells to LVT:

.. code-block:: text

   port paths: 38 paths under 20 ps, 97 cells to LVT, 0 paths left for hold; setup 7.2 ps
   recovered: 14932 cells from LVT to RVT

The final DEF has sha256 ``14a55c77...e86d``. ``make grade-signoff
THREADS=8 LAYOUT_THREADS=8 SIGNOFF_FLAGS='--record -j 8'`` then ran the
whole sign-off, which wrote the configuration's 18 rows of
``runs/signoff.csv``, the logic power check and the own checks:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1055 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jhelum_fsb_1100mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   logic power 34.46 mW (power_mw 299.701 less macro_power_mw 265.246) against at most 35.5 mW: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - r37 (release 1.3's RTL)
     - r41
     - r42
   * - Setup at SS, ``func``
     - >= 0
     - +14.9 ps
     - -6.3 ps (``sk_tready``)
     - +4.1 ps (``sk_tready`` to ``u_drain.out_data[101]``)
   * - Hold at FF
     - >= +5 ps
     - +11.7 ps
     - +11.3 ps
     - +11.3 ps
   * - Logic power on the workload (estimate)
     - <= 35.5 mW
     - 34.92 mW
     - 34.45 mW
     - 34.46 mW
   * - RVT share
     - >= 30%
     - 91.23% of 125,071
     - 89.66% of 125,981
     - 89.58% of 125,981
   * - ``sk_tready`` under the hand-off SDC at SS
     - >= 0
     - +54.2 ps
     - +39.4 ps
     - +44.4 ps
   * - Collide figure
     - >= 1,000
     - 1,870 (moving banks)
     - 1,001 (fixed bank triple)
     - 1,001

The ``sk_tready`` paths gained 10.4 ps in sign-off for the 11.7 ps that
the step gave them on the layout's view. They are still the grade's worst
setup paths.

Every own check passed (``make grade-checks`` in the same target): the Vt
listing of DEF and GDS (no SLVT), keep-out, equivalence with the grade's
RTL, four-state runs on the RTL, the synthesized and the routed netlist,
scan shift through 16 chains, floorplan and scan targets, the spare rule
(274 spares, none in a chain), the stage check, port slacks and budgets at
SS, TT and FF in both modes, the pin contract and the 16 unit bench runs.
The bench of this run has the status step of ``reset_both`` (run r43).
