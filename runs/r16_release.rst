Run r16: release 1.1
====================

Run r16 is ``make release THREADS=8 LAYOUT_THREADS=8`` from a fresh clone
of commit ``b227927``: the flow from synthesis to the merged GDS, the
sign-off command under the release bars, every check of the project's own,
the hand-off views with their manifest and the picture of the routed block.
It took 46 minutes.

The final DEF is byte for byte that of run r15 (commit ``be1572f``), since
the commits between them change only documents, the floorplan check and the
sign-off record, and the flow repeats exactly at a fixed thread count. The
sign-off command ended::

    SIGNOFF PASS jhelum_fsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the record check held every figure of the run within 2% of
``runs/signoff.csv``, which run r15 wrote:

    PASS  record       18 of 18 items passed, 0 s
    cell_area_um2 pass 20166, recorded as 20166 (within 403)
    setup_slack_ns pass 0.01614, recorded as 0.01614 (within 0.019)
    hold_slack_ns pass 0.010731, recorded as 0.010731 (within 0.019)
    power_mw pass 292.71, recorded as 292.71 (within 5.85)

The project's own checks all passed:

    VT REPORT PASS
    ok    starting utilization 59.22 % (18519 um2 cells after scan + 6742 um2 macros) in the outline fixed at RTL freeze for 62 % (at most 62.5 %)
    equivalence: PASSED
    fourstate: PASSED
    scan shift: PASSED, 16 chains
    STAGE CHECK PASS

The views were written and checked: the port slacks of the hand-off SDC
matched the project's constraints timed without common-path credit
(``PORT SLACKS PASS``, 6 modes and corners, 0 differences), the LEF and the
three Liberty views were read back, and the manifest lists 21 files and
names the release::

    release: Jhelum-FSB 1.1
    commit: b227927712a1fbf49a3ccc351fcbd9ed5ca33cf1
    stage: 8_eco (build/layout/8_eco.odb, 407567229 bytes, sha256 3d85e163...)

The picture of the routed block is ``runs/r16_routed.png``. The figures of
release 1.1 against release 1.0 are in the record of run r15, and the open
items in ``signoff/pending``: the placed-cell count (123,357 against
110,000), the cell area (1.2 um2 over 20,165 um2) and the ``sk_tvalid``
output under the hand-off SDC (-7.2 ps at SS).
