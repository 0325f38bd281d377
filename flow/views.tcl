proc lap {step} {
    puts [format "views: %s %.1f s" $step [expr {([clock milliseconds] - $::start) / 1000.0}]]
    set ::start [clock milliseconds]
}

set start [clock milliseconds]
read_db $::env(VIEW_DATABASE)
lap read

# ABSTRACT
write_abstract_lef {*}$::env(VIEW_LEF_OPTIONS) $::env(VIEW_LEF)
lap lef

# PARASITICS
# Each model of the rules is extracted once and written for every corner that uses it.
set written {}
foreach {corner model} $::env(VIEW_RC_MODELS) {
    set spef $::env(VIEW_DIR)/$::env(VIEW_TOP)_$corner.spef
    if {[dict exists $written $model]} {
        file copy -force [dict get $written $model] $spef
    } else {
        define_process_corner -ext_model_index $model X
        extract_parasitics -ext_model_file $::env(VIEW_RULES)
        write_spef $spef
        dict set written $model $spef
    }
    lap "spef $corner"
}
