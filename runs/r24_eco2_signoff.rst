Run r24: ECO 2 signed off
=========================

Run r24 judged ECO 2's database after the two faults of run r23 were mended,
with ``signoff run signoff/jhelum_fsb_eco2.toml --record``. The database was
built from the scripts of commit ``5c42506`` (the finish stage that joins
the fill and the spares to the supplies); its final DEF has sha256
``1900200e364bb46da8716b5417449304e670d8d085d991972fb7c37e98384c5c``. The
later commit ``2f2ebe8`` changes only the layer resistance that the routing
stage writes into its database, and make rebuilds the same DEF from it.

::

    PASS  grid         7 of 7 items passed
    PASS  frozen       10 of 10 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        12 of 12 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jhelum_fsb_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The change's figures against its goals, which were written before its first
run (run r23), and against the plan:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Revised estimate
     - Goal
     - Run r24
   * - Cells added
     - 232
     - 266
     - at most 532
     - 259 (276 placed; the 17 ``TIEHI`` with an open output are not counted)
   * - Cells removed, resized, moved
     - 0
     - 0
     - 0
     - 0, 0, 0
   * - Nets rerouted
     - 55
     - 150
     - at most 300
     - 151 (86 touched by the spares, 65 held nets in their way)
   * - Setup at SS, ``func``
     - -
     - -
     - at least +10 ps
     - +12.2 ps (release 1.2: +16.2)
   * - Hold at FF
     - -
     - -
     - at least +5 ps
     - +9.0 ps (release 1.2: +10.5)

The plan's estimate of 55 nets missed the tie rule (61 tie nets where it
counted 17) and most of the neighbours that a held routing must take with
the change. Both were seen in the change's stages before its first sign-off
run, and the goals follow the revised estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r21)
     - ECO 2 (r24)
     - Bar
   * - Placed logic cells
     - 123,906
     - 124,182
     - at most 110,000 (missed, as before)
   * - Cell area
     - 20,238.7 um2
     - 20,267.3 um2
     - at most 20,165 um2 (missed, as before)
   * - Logic power (total less SRAMs)
     - 33.82 mW
     - 33.89 mW (estimate)
     - at most 33.9 mW
   * - Leakage
     - 3.128 mW
     - 3.128 mW (estimate)
     - under 3.139 mW
   * - Static IR drop
     - 1.11%
     - 1.11% (estimate)
     - at most 3%

The spares cost 0.07 mW of logic power, three times the plan's 0.024 mW,
which counted the flops' clock pins alone and not the wire of the 23 leaves
that took them or the leaves' rerouting. That leaves 0.01 mW under the bar.
The own checks (``make eco2-checks``) ran after the database was rebuilt
at commit ``2f2ebe8``, and their result is in run r25's record.
