Run r25: the first runs of ECO 3
================================

ECO 3 starts from ECO 2's final database (sha256 ``1900200e...384c5c``) and
changes only wiring. Its layout stages, built by make at commit ``a2d616f``
and again at ``2f2ebe8``, gave the same final DEF both times (sha256
``3dbd9f0e263dd6a2412f2d1f3f5a8cde5dc8ca89a1f5c241320ad36cdd4340db``)::

    eco3: 19 spares used, 58 nets touched
    eco_route: router violations: 0 on nets, 0 between fixed shapes
    cells added: 0
    cells removed: 0
    cells resized: 0
    cells moved: 0
    nets rerouted: 55 (new nets and nets whose wiring differs)

The edit stage was first tried on a scratch copy, where it stopped on a
missing ``OAI22`` spare (ECO 2's first gate set had none), on a one-pin tie
net whose old wire the router then found in its way, and on the flag's
hold, which the chain's two delay cells met by 19.9 ps on the layout's
estimate against 20 ps asked. ECO 2 gained the ``OAI22``, a net left with
one pin now loses its wire, and the edit takes a third delay cell from the
drain group. The flag's wire to the crossing then read 213.9 ps of slew,
and a grid group's buffer now repeats it.

First sign-off runs
-------------------

The first whole run, ``signoff run signoff/jhelum_fsb_eco3.toml --record``,
was stopped after its bench check failed 12 of 12 and its mutant check could
not start::

    FAIL  bench        0 of 12 items passed
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=workload of jhelum_fsb_tb does not pass on the RTL as Yosys reads it: ... (block 0 header)

The patched copy under ``build/eco3/src`` had been made before the test
patch existed, and no layout stage needs it, so nothing had made it again:
the bench ran release 1.2's expectations on release 1.3's RTL, whose block 0
header carries the new threshold. The targets that judge the change now
make the copy and its netlist (commit ``884ba25``). With the copy made
again, ``--only bench,mutants`` passed both.

The second whole run passed every check up to its frozen check and was
stopped there::

    FAIL  frozen       9 of 10 items passed
            fail listed: 19 frozen.except names that match no change: spare_apb_nor2x1_2, spare_apb_nor2x1_3, ...

The configuration had named the 19 used spares under ``except``, as the
change request asked. The change keeps every cell's master and place, so no
kept check (base layers, placement, clock tree and the rest) counts a
change on them, and the sign-off refuses a name that matches none. The
frozen table now names no except, and its comment points to the list of the
used spares (commit ``6494478``). Run r26 is the next whole run.
