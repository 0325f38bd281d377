set start [clock milliseconds]

# DESIGN
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The model counts the driving cell of the clock port into every arc, so it is made from a copy
# of the functional SDC without set_driving_cell.
set in [open $::env(VIEW_SDC)]
set text [read $in]
close $in
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
set out [open $::env(VIEW_MODEL_SDC) w]
puts -nonewline $out $text
close $out
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]

# MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
puts [format "views: lib %s %.1f s" $::env(VIEW_CORNER) [expr {([clock milliseconds] - $start) / 1000.0}]]
