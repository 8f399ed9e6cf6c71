rtl/fsb_pkg.sv
rtl/fsb_sync.sv
rtl/fsb_reset_sync.sv
rtl/fsb_apb_regs.sv
rtl/fsb_config_cdc.sv
tests/unit/fsb_apb_tb.sv
