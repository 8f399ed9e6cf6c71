Run r04: V1 corner spacing at the grid's via stacks
===================================================

Run r04 takes the V1.S.3 failure of r05 apart and checks its fix. The
"before" layout is commit ``903745c`` as committed, the "after" layout is
the same commit with M2 rails added to the power grid. Both went through
``make route``, ``make finish eco views`` and the sign-off command's
``drc`` and ``ir,power,grid,routing`` groups in a fresh clone, with 8
threads. The fix was then rebuilt on ``5e24641`` (pinned floorplan), whose
layout inputs equal those of the fix's commit ``154616f``. Routing gave the
same figures there, and its DRC was run again on another draw of windows
(``--seed 2``).

Cause
-----

The grid had M1 rails only and joined them straight to the M5 straps, so
each strap crossing got a via stack from M5 down to M1. Its V1 has three cuts
in a row, and the M2 pad ends 2 nm beyond the outer cuts. The rail's own M2
track stayed free for signals, and the next M2 track lies 45 nm from the
rail. The router's rules only hold the 18 nm edge spacing of V1, so it put
signal vias on that track diagonally next to the stack's outer cut, about
27 nm corner to corner, where the deck asks for 30 nm between V1 cuts without a
5 nm M2 end-cap. Every strap crossing with a pin access nearby was exposed,
which is why the markers lay all over the die. A typical one, at the strap
at x = 233.3 um::

   V1.S.3 233.316 118.76125 233.319 118.79375

Fix
---

We now draw M2 followpins over the M1 rails, as the kit's stock grid does
(``pdn(rail_layers)`` in the settings, ``M1 M2``). The grid then joins M1 to
M2 by a V1 array along each rail, and M2 to M5 by the V2 to V4 stack, so no
V1 stands alone at a strap crossing and the rail's V1 cuts lie inside a
continuous M2 rail. The rail track is now taken, so the router keeps its vias
one track away, where the stock rules hold. The straps, their pitches, the SRAM grid on M4
and M5, the M8 and M9 pins and the keep-out are unchanged. The rails stop at
the keep-out's west edge with the rows, and ``check_keepout`` found nothing
inside it.

The cost is one M2 track in seven inside the rows. Global routing of the
fix ended 11,571 tracks over the adjusted capacity on 9,320 gcell edges (9.1%
of the die above 100%, none short of free tracks), detailed routing took
187 s instead of 100 s, and it ended with no marker.

Results
-------

Sign-off DRC, before and after (92 of the die's 459 windows each)::

   FAIL  drc          3 of 4 items passed, 597 s
           fail rule/V1.S.3: 332 of 'Min. corner-to-corner spacing between
           two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...
   PASS  drc          3 of 3 items passed, 610 s

Static drop after the fix::

   drop/VDD 1.1109 % (at most 3), 7.78 mV at g_row[0].u_row.g_bank[4]...u_macro
   drop/VSS 0.83771 % (at most 3), 5.86 mV at g_row[1].u_row.g_bank[5]...u_macro

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (M1 rails)
     - After (M1 and M2 rails)
   * - V1.S.3 markers
     - 332
     - 0
   * - Markers in rules that stock blocks break (not judged)
     - 124,368
     - 125,554
   * - Static drop, VDD
     - 1.11% (7.80 mV)
     - 1.11% (7.78 mV)
   * - Static drop, VSS
     - 1.24% (8.70 mV)
     - 0.84% (5.86 mV)
   * - Flow's drop estimate at placement, VDD / VSS
     - 1.08% / 0.77%
     - 0.88% / 0.52%
   * - Power on the workload
     - 296.1 mW
     - 295.2 mW
   * - Router markers
     - 0
     - 0
   * - Setup WNS at SS, routed and extracted
     - +33.1 ps
     - +45.8 ps
   * - Hold WNS at SS / FF, routed and extracted
     - +27.1 / +7.0 ps
     - +22.9 / +4.3 ps
   * - Signal wire, all layers / M2
     - 1,265,898 / 172,855 um
     - 1,273,819 / 161,039 um
   * - Routing stage
     - 100 s
     - 187 s

The grid, routing, macros (every SRAM supply pin reaches the grid), power and
ir checks passed after the fix. The DRC of the fix on the second draw of
windows passed as well (126,188 markers in the rules that stock blocks
break, none in V1.S.3), and the floorplan and scan targets
(``make check-floorplan``) were met.

Not checked
-----------

* The DRC samples windows: 92 of 459 in each draw. The layout before the fix
  was checked on one draw, the fix on two.
* The whole sign-off (lvs, timing, electrical and the rest) was not run on
  the fix. Hold at FF is 2.7 ps thinner than before and should be read in
  the next whole run.
* SRAM power is what their Liberty and the configuration state, so both drop
  figures are estimates, as the command notes.
* The pending row for V1.S.3 is left in place until a whole run confirms
  the fix.
* The global-routing overflow of the layout before the fix was not kept, so
  the table has no figure for it.
