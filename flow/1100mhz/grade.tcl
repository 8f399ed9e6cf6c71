# Shared by the stage scripts of the 1.10 GHz grade

# Each grade stage script sources this file, gives its settings and hooks,
# and then sources the project's own stage script. That script reads the
# project's settings first, so the grade's settings are applied when it
# first opens a database or a LEF, on top of the project's. The 1.05 GHz
# part's scripts and settings stay as they are.
set grade_overrides ""
set grade_hooks [dict create]

proc grade_settings {script} {
  append ::grade_overrides $script \n
}

# SCRIPT runs in the stage's session just before checkpoint NAME is saved.
proc grade_before_save {name script} {
  dict lappend ::grade_hooks $name $script
}

proc grade_apply {args} {
  if {[info exists ::grade_applied]} {
    return
  }
  set ::grade_applied 1
  uplevel #0 $::grade_overrides
  trace add execution save_stage enter grade_save
}

proc grade_save {command operation} {
  set name [lindex $command 1]
  if {[dict exists $::grade_hooks $name]} {
    foreach script [dict get $::grade_hooks $name] {
      uplevel #0 [list source $script]
    }
  }
}

foreach command {read_db read_lef} {
  trace add execution $command enter grade_apply
}
