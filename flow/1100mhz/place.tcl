# Placement of the 1.10 GHz grade
source [file join [file dirname [info script]] grade.tcl]

# The spares go in once the cells are legal and before the placed database
# is saved, so that the clock tree takes the spare flops as sinks.
grade_before_save 4_place [file join [file dirname [info script]] spares.tcl]

source flow/place.tcl
