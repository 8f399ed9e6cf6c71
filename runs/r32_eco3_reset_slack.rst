Run r32: ECO 3's reset nets read back on the extraction
=======================================================

ECO 3's edit takes each new cell's reset from the nearest reset net whose
loads keep 60 ps of setup slack at SS. It judges that slack on the
placement estimate of ECO 2's database, before the new pins exist. Run r32
reads the result back on release 1.3's routed database: ``flow/eco3_reset_slack.tcl``
(``make eco3-reset-slack``, now part of ``make eco3-checks``) opens ECO 3's
final checkpoint with the SS libraries, the views' SS parasitics and the
functional constraints, and reports the worst setup slack over the loads of
every reset net that the edit's report names. It ran on the build of run
r28 (commit ``7a57353``, final DEF sha256 ``fa3df3f6...``) at commit
``48c7348``, in 12 s.

.. list-table::
   :header-rows: 1

   * - Reset net
     - Serves
     - Loads
     - Placement estimate in the edit (ps)
     - Routed, extracted (ps)
     - Worst load
   * - ``net66953``
     - ``THRESHOLD_LOW`` bit 12 (APB reset)
     - 23
     - 9,202.3
     - 9,001.7
     - ``u_apb._0669_/B``
   * - ``net71502``
     - the core's reset copy, pending and hash configuration bit 148
     - 34
     - 457.3 and 341.1
     - 226.2
     - ``u_front.u_config._1484_/A``
   * - ``net76925``
     - the stall flag's NOR2
     - 17
     - 464.9
     - 363.7
     - ``u_drain._06389_/A``

``make eco3-checks THREADS=8 LAYOUT_THREADS=8`` at commit ``748d55d``, on
the working build with the same final DEF, repeated the check through make
with the same three figures. Every other own check of ECO 3 passed in that
run too (11.5 minutes): Vt, keep-out, equivalence, the four-state runs of
the RTL, the synthesized netlist and the routed netlist, scan shift, the
floorplan and spare rules, the stage check, the focused mutants (17 of 17
items) and the port budgets of the views.

Every net keeps the 60 ps bar by a wide margin. The estimates in the edit
come before each new pin was joined, and ``net71502`` took two of them, so
its figure fell most.

Seen to fail
------------

The same run with ``net67511``, the net that the stall flag first took
(run r26), and ``_3808_`` added to the list failed: ``net67511`` keeps
36.5 ps at ``_3967_/B`` (the ``sk_tvalid`` gate) and ``_3808_`` 3.5 ps, both
under the bar.

Not run
-------

The check reads SS in the functional mode only, as the edit's rule does.
The other corners and the shift mode are judged by the sign-off's timing
checks of run r28.
