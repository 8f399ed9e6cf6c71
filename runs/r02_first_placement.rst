Run r02: first placement
========================

Run r02 takes the netlist of r01 through the floorplan, scan swap, power
grid and placement (``make place`` at commit ``fa20a7a``, 8 threads). It
fixes the outline that 62% starting utilization gives and checks the placed
timing against the goal of a WNS no worse than 5% of the period (-48 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area after the scan swap
     - 19,708 um2 (plan: about 15,000)
   * - Die
     - 268.272 x 167.670 um, aspect 1.600
   * - Core
     - 261.144 x 163.350 um, utilization 62.00% at the start, 63.95% placed
   * - Bands and channels
     - 54.45 um bands, 28.57 um channels between the macros of a pair
   * - Scan
     - 33,373 flops in 16 chains (2,196 or 2,197 on ``core_clk``, 425 on
       ``apb_clk``)
   * - Setup at SS, ``func``, ideal clocks
     - WNS +20.4 ps, TNS 0
   * - Static drop estimate (5 mW a macro)
     - 1.08% on VDD, 0.77% on VSS

The worst paths end at the estimate join's byte minima::

    u_join.est_bytes[60]$_DFF_P_/D   required 846.1  arrival 825.7  slack 20.4
    u_join.est_bytes[29]$_DFF_P_/D   required 868.4  arrival 844.3  slack 24.0

followed by the tracker's order bits at +35 to +41 ps.

Left alone, the placer spread some banks up to 60 um from their SRAMs, and
the placed WNS was -10.2 ps on an earlier netlist. Seeding each unit's cells
over its planned region (bank channel, band, west or east column) before
global placement, with no fences, gave +33.3 ps on that netlist for 11% more
wire, and is kept.

The first strap pitch on M5 (5.4 um) let the rails beside the SRAMs drop
3.7% in the flow's own analysis; halving it to 2.7 um gave the figures above.
These rest on the platform's resistances and default activity, so they are
not the sign-off figure, which is still to be measured.

``signoff run --early`` on the placed DEF passed lock, the tap rule, sdc,
constrained and exceptions in both modes (SIGNOFF PARTIAL, 7 minutes), and
the floorplan check (``make check-floorplan``) passed every rule.

The picture ``r02_placed.png`` beside this record is generated: ``make
layout-picture`` (``scripts/layout_picture.tcl``) drew it from the placed DEF
of this run.
