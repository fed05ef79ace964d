source [file join [file dirname [info script]] backend.tcl]

# the routed layout of a stage extracted as the sign-off extracts it, for the eco round after it and, after the
# last round, for the timing views and the reports of the delivered layout
set name $::env(EXTRACT_STAGE)
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/$name.def
extract_as_signoff $build/$name.spef
