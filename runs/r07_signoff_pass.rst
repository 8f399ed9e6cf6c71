Run r07: whole sign-off on the reworked grid
============================================

Run r07 is ``make signoff`` in a fresh clone at commit ``a1cba0a`` (the grid
of run r04, an empty pending list): the whole flow from synthesis to the
hand-off GDS, the sign-off command in both modes at SS, TT and FF, then our
own checks. The flow took about 5 minutes and the sign-off command 39. It
ended ``SIGNOFF PASS`` with 29 checks passed and five not applicable
(frozen, antenna, rebuilt, levels, faults), and every own check passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS jhelum_fsb: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   VT REPORT PASS
   PASS  floorplan and scan targets met
   equivalence: PASSED
   fourstate: PASSED
   scan shift: PASSED, 16 chains
   STAGE CHECK PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Setup slack (SS, ``func``)
     - +47.3 ps
     - +52.9 ps
   * - Hold slack (FF, TT, SS)
     - +5.5, +14.9, +25.4 ps
     - +3.3, +14.2, +22.0 ps
   * - V1.S.3 markers
     - 332
     - 0
   * - Static drop
     - 1.24%
     - 1.11%
   * - Placed cells (RVT share)
     - 126,664
     - 125,546 (85.5%)
   * - Clock skew, slew at TT
     - 37 ps, 27 ps
     - 44 ps, 33 ps

Caveats that stay with this pass: the SRAM has a typical Liberty view only,
so every path through a macro and the power and drop figures are estimates;
the DRC deck ran on a drawn set of 92 of the die's 459 windows; ASAP7 has no
antenna rules; the equivalence check runs with its control rule off, so
glitches and the crossings are left to the crossing check and the bench.
Hold at FF has 3.3 ps to spare, which is the margin to watch in any change.
