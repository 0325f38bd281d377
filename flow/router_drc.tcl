# The router's own rule check on a finished database, which counts supply shapes too.
read_db $::env(DATABASE)
set_thread_count $::env(THREADS)
file delete -force $::env(REPORT)
drt::check_drc -output_file $::env(REPORT)

# The check writes its report even when it finds nothing, so a missing report fails.
if {![file exists $::env(REPORT)]} {
    puts "router-drc: FAIL, no report from the check of $::env(DATABASE)"
    exit 1
}
set markers {}
set channel [open $::env(REPORT)]
set type ""
while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
        continue
    }
    if {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
        lappend markers "$type on $layer at $box"
    }
}
close $channel
foreach marker [lrange $markers 0 9] {
    puts "router-drc: $marker"
}
puts [format "router-drc: %s %d markers in %s" [expr {[llength $markers] == 0 ? "PASS" : "FAIL"}] \
    [llength $markers] $::env(DATABASE)]
