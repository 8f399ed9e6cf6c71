rtl/fsb_pkg.sv
rtl/fsb_clock_gate.sv
rtl/fsb_counter_ram.sv
rtl/fsb_bank.sv
rtl/fsb_row_xbar.sv
rtl/fsb_row.sv
tests/models/fakeregfile_128x64.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/unit/fsb_row_tb.sv
