Run r08: scan chains in tree order, and the fault they first brought
=====================================================================

Run r08 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit ``19693ce``, the first build with the hold repair reworked (chains
restitched in clock tree order after the tree, delay cells for hold repair,
no padding of ends that already meet the margin). The layout was good on
the flow's own figures, and the sign-off command found a functional fault
in it. The run was stopped after 20 minutes, with these lines:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 295 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry:
           g_row[2].u_row.g_bank[2].u_bank.g_completion[0].entry[58] (core_clk)
           to u_cdc.status_apb[5] (apb_clk)
   FAIL  equiv        5 of 6 items passed, 697 s
           fail registers: 234 of 33377 registers' next states differ from
           the synthesised netlist
   ERROR power        the workload test=workload fails on the final netlist:
           no progress for 30000 cycles
   FAIL  gatesim      11 of 22 items passed, 834 s
   FAIL  rtl          5 of 6 items passed, 1074 s
   PASS  slack        42 of 42 items passed, 1189 s

Cause. Before the tree, the tree stage gives every bare port a buffer. On
a ``scan_out`` net whose last flop also drives logic, that buffer is put
after the flop and drives the port and the logic together, which is the
case on 14 of the 16 chains. The restitch walked back from each
``scan_out`` to the first scan flop and moved the input of whatever it
met, so the buffer's logic loads followed the new last flop. For example,
``u_cdc._0426_`` had read ``u_cdc.status_hold[5]`` and then read a bank's
completion entry. The flow's own equivalence run on the trial layout had
reported the same fault (``the designs differ at ...u_macro.raddr_in[1]``),
and that report was not read before the run was started.

Fix. The walk now stops at the first net that also feeds anything but the
port, and only the port's own branch moves. The ports are buffered again
after the restitch. The restitch also compares the logic source of every
pin off the scan path (traced through buffers and inverters) before and
after, and stops the stage on any change. On the old walk it stopped with
``scan: restitching changed the driver of 40 pins off the scan path``.

The hold results of this layout, which the fix does not change in kind,
are in the record of the next run.
