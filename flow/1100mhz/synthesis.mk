# Synthesis settings of the 1.10 GHz grade that differ from the 1.05 GHz
# part's: the grade's own constraints, which set the core period to 909 ps
# and source the shared port budgets from the constraints folder.
GRADE_SYNTH_SDC = constraints/1100mhz/jhelum_fsb.func.sdc
GRADE_SYNTH_VARS = SYNTH_SDC=$(GRADE_SYNTH_SDC) SYNTH_SDC_DIR='/opt/signoff constraints'
