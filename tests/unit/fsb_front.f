rtl/fsb_pkg.sv
rtl/fsb_hash_pkg.sv
rtl/fsb_clock_gate.sv
tests/models/ICGx1_ASAP7_75t_R.sv
rtl/fsb_crc_terms.sv
rtl/fsb_ingress.sv
rtl/fsb_hash_stages.sv
rtl/fsb_hash_config.sv
rtl/fsb_combiner.sv
rtl/fsb_beat_buffer.sv
rtl/fsb_dispatch.sv
rtl/fsb_front.sv
tests/unit/fsb_front_tb.sv
