Run r39: ECO 4's first build and sign-off
=========================================

ECO 4 was built on this machine from an empty build folder, so release
1.1, ECO 1, ECO 2 and ECO 3 were rebuilt first (``make eco3 THREADS=8
LAYOUT_THREADS=8``). Each final DEF is byte for byte run r28's:

.. list-table::
   :header-rows: 1

   * - Database
     - Final DEF (sha256)
   * - Release 1.1
     - ``51b6b8b3...0776``
   * - ECO 1
     - ``176c2958...1d49``
   * - ECO 2
     - ``1900200e...4c5c``
   * - ECO 3 (release 1.3)
     - ``fa3df3f6...9145`` (odb ``ceda0e31...898c``)

Edit
----

The edit's first try stopped before it changed anything: ECO 3's final
database is the routed DEF read back, which no longer carries ECO 2's
``spare`` property, so no cell counted as a spare. The edit now reads ECO
2's spare list (``build/eco2/layout/eco2_spares.txt``) instead.

The round tag first mirrored ``config_hold[0]``'s ``OAI22``. The
``OAI22`` spares of the ``apb`` and ``crossing`` groups serve ECO 3, so
the nearest was the ``config`` group's, 57.9 um from the tag's flop. The
finish stage stopped on the slew of the two long nets:

.. code-block:: text

   spare_apb_flop_pclk_25                   output slew 261.6 ps at the slowest corner
   spare_config_oai22x1_11                  output slew 259.5 ps at the slowest corner

against its bar of 200 ps. The tag's mux is now an ``AOI22`` of the
``apb`` group, 8.2 um from the flop, with the select nets swapped
(``AOI22(select, request QN, inverted select, own QN)``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``OAI22`` of the ``config`` group
     - ``AOI22`` of the ``apb`` group
   * - Slew of the tag's flop at SS
     - 261.6 ps
     - 98.1 ps
   * - Slew of the mux at SS
     - 259.5 ps
     - 88.3 ps
   * - Hold at FF of the tag's ``D``
     - 129.4 ps
     - 62.5 ps
   * - Spares used, nets touched, nets rerouted
     - 8, 26, 27
     - 8, 26, 27

A make variable of ECO 4's rules first took the name of ECO 3's edit
command, which changed ECO 3's edit stamp. ECO 3 was rebuilt after the
name was fixed, and its final odb is again ``ceda0e31...898c``.

Sign-off
--------

``make eco4-signoff THREADS=8 LAYOUT_THREADS=8`` at commit ``e027e83``
judged this first version:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 654 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF FAIL jhelum_fsb_eco4 (not signed off): 29 passed; failed: record;
   not applicable: antenna, rebuilt, levels, faults

The record check failed because the configuration had no rows in
``runs/signoff.csv`` yet. Setup at SS is +13.4 ps in ``func`` (release
1.3: +13.8 ps), hold at FF +9.0 ps (+8.6 ps), logic power 33.89 mW
(292.87 mW less 258.97 mW of SRAMs, an estimate), IR drop 1.11%, and the
collide figure on the fixed bank triple 1,001. The own checks that follow
the sign-off in that target were stopped, because a second reading of the
plan then found that the tag must clear in the APB reset (design review,
row P7), which changes the database. Run r40 judges that version.
