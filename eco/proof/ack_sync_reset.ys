# Sequential equivalence of the status crossing with and without the reset of
# its acknowledge synchronizer (a survivor of the change's mutants, "prst
# stuck at 0", whose only load after flattening is that reset). Run from
# build/eco1/proof, where make writes cdc_mutant.sv beside this script's run:
# the patched crossing is the reference, the copy with the mutation the other
# side. Every signal of the crossing is matched by name except the
# synchronizer's own flops, its reset and its output, which the mutation
# changes during a reset. k-induction over four cycles then has to show that
# every output and every other register agrees in every cycle.
read_slang --top fsb_config_cdc ../src/rtl/fsb_pkg.sv ../src/rtl/fsb_sync.sv ../src/rtl/fsb_config_cdc.sv
proc
flatten
opt_clean
rename fsb_config_cdc gold
setattr -mod -unset top gold
read_slang --top cdc_mutant ../src/rtl/fsb_pkg.sv ../src/rtl/fsb_sync.sv cdc_mutant.sv
proc
flatten cdc_mutant
opt_clean
rename cdc_mutant gate
setattr -mod -unset top gate
async2sync
equiv_make -blacklist blacklist.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
