Run r06: second whole sign-off
==============================

Run r06 is the sign-off command in a fresh clone at commit ``5e24641``,
after the port buffers and the scan-enable repair of the flow and the
crossing entries, with ``--record``. It took 37 minutes and ended
``SIGNOFF FAIL``: 26 checks passed, DRC stayed open under its pending row,
and electrical and record failed only because their pending rows had
nothing left to cover.

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/V1.S.3: 332 of 'Min. corner-to-corner spacing between
           two V1 instances ... : 30nm'
   FAIL  electrical   13 of 15 items passed
           fail pending/slew/*: nothing fails under the pending row
           fail pending/port_buffers: nothing fails under the pending row
   FAIL  record       fail pending/*: nothing fails under the pending row

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Setup slack (SS, ``func``)
     - +31.8 ps
     - +47.3 ps
   * - Hold slack (FF)
     - +6.1 ps
     - +5.5 ps
   * - Scan-enable pins over the slew limit
     - 20
     - 0
   * - Ports without a buffer
     - 52
     - 0
   * - Placed cells
     - 124,150
     - 126,664
   * - Static drop
     - 1.17%
     - 1.24%
   * - V1.S.3 markers
     - 346
     - 332

The figures went into ``runs/signoff.csv``. The grid of run r04, which clears
the V1 markers, came after this commit, so r06 does not judge it; its pending
row was removed once r04 had passed DRC on two draws of the windows.
