Integration notes
=================

Jhelum-FSB is one flat hard block, ``jhelum_fsb``, placed behind the parser
at the west and driving the storage writer across the chip to the east. This
page lists what the chip needs from the block's hand-off and what the block
needs from the chip. Ports, registers and behaviour are in *Jhelum-FSB
interface*.

Hand-off views
--------------

``make views`` writes every view under ``build/views/`` from the final
database of the change stage:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``jhelum_fsb.gds`` (the SRAM macros as their kit cells)
   * - Abstract
     - ``jhelum_fsb.lef``
   * - Timing
     - ``jhelum_fsb.ss.lib``, ``jhelum_fsb.tt.lib``, ``jhelum_fsb.ff.lib``,
       each written in a session of its own from constraints without the
       ports' driving cells
   * - Parasitics
     - ``jhelum_fsb.ss.spef`` and the other corners
   * - Netlist
     - ``jhelum_fsb.v``
   * - Constraints
     - ``sdc/`` (the functional and scan shift modes and their shared parts)

The SRAM's Liberty has a typical view only, so every arc through a macro in
the block's Liberty is an estimate, and the block's own timing carries a 10%
derate on the macros.

The constraints take their port budgets from the mean clock arrival at the
block's registers through the sign-off command's own helper, which they
source. A chip flow without it must replace those lines with the arrival
that the block's Liberty reports.

Clocks and resets
-----------------

``clk`` (1.05 GHz) and ``pclk`` (100 MHz) are unrelated. Both enter at the
north edge near its centre, where the tree roots sit. ``rst_n`` and
``presetn`` are asserted asynchronously, may come from any source, and must
be held low for at least four cycles of their own clock. Each is released
inside the block through its own synchronizer. The block's ports refuse
transfers while their domain is in reset, so no handshake on the chip side
needs gating.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay
     - Output delay
     - Driver and load
   * - ``desc_*``
     - west
     - 380 ps
     - 380 ps
     - ``BUFx2_ASAP7_75t_R``, 2 fF
   * - ``sk_*``
     - east
     - 475 ps
     - 475 ps
     - ``BUFx4_ASAP7_75t_R``, 8 fF
   * - ``apb_*``
     - north
     - 4.5 ns
     - 4.5 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``scan_*``
     - north
     - 40% of 10 ns
     - 40% of 10 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF

Layout
------

The die is a 1.6:1 rectangle. Signals use M1 to M7, and M8 and M9 carry only
the block's power straps, which the chip joins from above. A 30 x 30 um area
at the south-east corner holds no cells and no routing on M1 to M4, for the
chip's process monitor. The static drop inside the block was sized for 3% per
rail with 5 mW per SRAM, so the chip's grid must stay within what is left of
its own budget.

Scan
----

Sixteen chains are stitched by location after placement: chains 0 to 14 on
``clk`` and chain 15 on ``pclk``. ``scan_en`` high selects shift, with both
clocks at 10 ns. The ASAP7 scan flop has only an inverted output, so a chain
may invert; ``make scan-shift`` checks every chain with its polarity.
