Run r27: ECO 3 with the reset tap moved off the sk_tvalid path
==============================================================

Run r27 is ``make eco3``, ``make eco3-views`` and ``make eco3-checks``
(``THREADS=8 LAYOUT_THREADS=8``) at commit ``7a57353``, on ECO 2's final
database of run r24. It rebuilt ECO 3 from its edit stage after the fix
below; ECO 2 was not rebuilt. The stages took 7 minutes, the views 5 and
the checks 12.

Cause of run r26's port budget miss
-----------------------------------

Run r26's views gave ``sk_tvalid`` -1.0 ps of setup at SS in ``func`` under
the hand-off SDC. Its record put that on the stall flag's read of
``out_valid``'s inverted output (net ``_3812_``); the path report of the
views' timing at SS, read on ECO 2's and on ECO 3's final databases with
the views' own parasitics and SDC and no common-path credit, shows another
cause. The worst path to ``sk_tvalid`` starts at the core reset
synchronizer and runs through the reset net ``net67511`` into the
``sk_tvalid`` gate (``_3967_/B``, a ``NOR2xp33``)::

    ECO 2:  load_slew67510/Y  fanout 5  26.0 fF  slew 113.1 ps  delay 71.5 ps   slack +24.0 ps
    ECO 3:  load_slew67510/Y  fanout 6  32.1 fF  slew 139.3 ps  delay 80.3 ps   slack  -1.0 ps

The edit had taken the flag's reset from the reset net nearest the flag,
which was ``net67511``. Its one more pin and its full reroute by the held
routing added 6.1 fF, and the slower slew cost the ``NOR2`` and the port
buffer the rest, 23 ps in all. Net ``_3812_`` gained 1.3 fF of wire and
pin, on a path with 176 ps to spare.

Fix
---

The edit now takes each reset from the nearest net of the reset tree whose
loads all keep at least 60 ps of setup slack at SS on the placement
estimate (``eco3_edit(reset_setup_slack)``): ``net67511`` has 48.3 ps
there and is passed over, and the flag reads ``net76925``, 65.7 um from the
flag by its driver, with 464.9 ps at its loads. The threshold bits keep
their reset nets (``net66953``, ``net71502``), which have 341 ps or more.
The estimate reads the block's tightest reset nets at 6.2 ps, so the rule
passes over every net near the root of the core's reset tree.

Figures
-------

::

    cells added: 0   cells removed: 0   cells resized: 0   cells moved: 0
    nets rerouted: 55 (new nets and nets whose wiring differs), 58 touched by the edit
    final DEF sha256 fa3df3f615b38f01f8469d88f9dd2a9afdfe1a8ad9c29cc8d55e4629c8719145

On the layout's extraction (the finish stage), the flag's ``D`` has
101.2 ps of setup at SS and 45.3 ps of hold at FF, the tap's cone +7.7 ps
of setup at SS (run r26: +7.4 ps), and every endpoint of a used spare at
least 34.9 ps of hold at FF.

The views' port budgets now pass at every corner in both modes::

    mode   corner ports   worst setup (ps)  at                 worst hold (ps)  at
    func   ss       700                1.3  clk                           36.3  scan_in[4]
    func   tt       700              144.0  sk_tready                     21.2  clk
    func   ff       700              219.4  sk_tready                      9.8  clk
    PORT BUDGETS PASS

``sk_tvalid`` has +22.9 ps (ECO 2: +24.0 ps) and ``sk_tready`` +5.6 ps
(ECO 2: +7.4 ps); the worst figure at ``clk``, +1.3 ps, is the worst path
inside the block under the hand-off SDC (ECO 2: +0.6 ps).

Own checks
----------

``make eco3-checks`` passed every check: the Vt report, equivalence with
the patched RTL (eqcheck: equivalent, registers free, ``scan_en`` held at
0), the four-state runs, the scan shift through all 16 chains, the
floorplan and scan rules, the spare rule, the stage check, the focused
mutants (17 of 17) and the views' port budgets.

Not run
-------

No sign-off run judged this database in this run; release 1.3's run r28
judges it, rebuilt from a fresh clone.
