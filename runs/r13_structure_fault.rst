Run r13: a loop at every output that also feeds logic
=======================================================

Run r13 was the first whole sign-off run of release 1.1, ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``e929fd5``. The
layout reached the change stage as trial e16 had (setup +25.4 ps on the
extracted wires, +8.0 ps after the Vt recovery, FF hold +8.8 ps), but the
sign-off command's structure check failed, and the run was stopped there::

    FAIL  structure    4 of 6 items passed, 106 s
            fail loop: 233 combinational loops not listed under [[allow]] what = "loop": (_3925_), ...
            fail drivers: 233 nets with drivers that can fight not listed under [[allow]] what = "drivers": apb_prdata[1], ...

Cause
-----

233 outputs (``apb_prdata`` among them) are driven by a cell whose output
also feeds logic inside the block. Their port buffers were put in by moving
the port to a new net behind the buffer. The old net, which the netlist
names after the port, stayed on the driver and the logic, so the written
netlist held the port's name twice::

    INVx1_ASAP7_75t_R _3925_ (.A(_0002_), .Y(apb_prdata[1]));
    BUFx4_ASAP7_75t_R port_apb_prdata_1_ (.A(apb_prdata[1]), .Y(port_apb_prdata_1__out));
    assign apb_prdata[1] = port_apb_prdata_1__out;

The trials before r13 ran only the slack, power, placement and electrical
checks, which read the database and never met the written netlist.

Fix
---

The port now keeps its own net, and the driver and the logic loads move to
a new one (commit ``be1572f``). Run r14, the sign-off command's structure
check alone (``--only structure``) on the placed design of that commit,
passed 6 of 6 items. Run r15 repeats the whole run with the fix.

Not checked
-----------

Run r13 was stopped after the structure check, so its other checks did not
run to the end.
