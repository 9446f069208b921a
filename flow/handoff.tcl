source [file join [file dirname [info script]] view_setup.tcl]

# RESOLVED CONSTRAINTS
# The mode as the timer holds it on the final layout, with the port budgets' reference pins
# written out, so that the file needs neither the project's constraints nor the sign-off install.
write_sdc -digits 3 $out/${design}_$::env(VIEW_MODE).sdc

# ABSTRACT
if {$::env(VIEW_MODE) eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
