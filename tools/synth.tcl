lassign $argv top netlist report_dir sdc dont_use_file threads filelist
set libraries [lrange $argv 7 end]

set_thread_count $threads

# LIBRARIES
# Slow corner, RVT first so that flops and clock buffers come from it, macros last.
foreach library $libraries {
    read_liberty $library
}

# DONT USE
# Families that the kit update empties have no legal replacement, so they stay out from the start.
# DFFHQx4 has no scan twin, which keeps every register on DFFHQN for the scan swap. The layout's
# own list (fractional drives, scan flops, clock gates) applies too, so that synthesis and repair
# choose from the same cells. ICGx2 in RVT is freed again for the register clock gates, because
# the kit update bans ICGx1.
set channel [open $dont_use_file r]
set dont_use [split [string trim [read $channel]] "\n"]
close $channel
lappend dont_use DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
set_dont_use $dont_use
set clock_gate ICGx2_ASAP7_75t_R
unset_dont_use $clock_gate

# SOURCES
set channel [open $filelist r]
set sources [split [string trim [read $channel]] "\n"]
close $channel
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top -unit_per_file -ignore_assertions {*}$parameters {*}$sources

# REGISTERS
# Every RTL register keeps its flop and its polarity, so that the reset check and equivalence see them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# Enables shared by eight bits or more get a gate of their own. Their test pins come out tied
# low, and the scan swap of the layout moves them to scan_en.
set_clock_gating -cells $clock_gate -min_bits 8

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages [file join $report_dir hints]
write_hints [file join $report_dir hints]

write_netlist $netlist
report_cell_usage > [file join $report_dir cell_usage.txt]
report_design_area > [file join $report_dir area.txt]
report_checks -path_count 20 > [file join $report_dir checks.txt]
report_results > [file join $report_dir results.txt]

# A trial can name the registers of one loop, whose own worst path is then reported. The loop
# closes at their data pins or, where synthesis gated them, at the enables of their clock gates.
if {[info exists ::env(SYNTH_LOOP)]} {
    set loop [get_cells $::env(SYNTH_LOOP)]
    set gates [get_cells -quiet clockgate*]
    report_checks -from $loop -to [concat $loop $gates] > [file join $report_dir loop.txt]
}
