rtl/fsb_pkg.sv
rtl/fsb_clock_gate.sv
tests/models/ICGx1_ASAP7_75t_R.sv
rtl/fsb_drain.sv
tests/unit/fsb_drain_tb.sv
