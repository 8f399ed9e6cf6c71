# Clock tree of the 1.10 GHz grade
source [file join [file dirname [info script]] grade.tcl]

# No BUFx12f in the tree. With it the builder took 893 of them on the
# grade's placement, and the clock buffers drew 9.06 mW on the workload,
# 0.9 mW over release 1.3's tree at the grade's clock, which put logic
# power at 36.2 mW against the 35.5 mW bar. With BUFx4 and BUFx8 alone they
# drew 7.53 mW (logic power 34.92 mW), for a deeper tree: up to 114 ps more
# insertion delay and 48 ps of clock pin slew at TT on the placement
# estimate, against 37 ps (run r36).
grade_settings {
  set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
}

source flow/cts.tcl
