set raise {M1 1.10 M2 1.10 M3 1.10 M4 1.10 M5 1.06 M6 1.06 M7 1.06}
set wire_raise 1.10                ;# signal and clock wire figures take the larger raise
set tolerance 0.005                ;# extracted capacitance
set exact 1e-6                     ;# figures of the rules and the layer RC
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

set platform $::env(FLOW_HOME)/platforms/asap7
set original_rules $platform/rcx_patterns.rules
set raised_rules $::env(KIT_UPDATE_DIR)/rcx_raised.rules
set base_layer_rc $::env(BASE_LAYER_RC)
set raised_layer_rc $::env(KIT_UPDATE_DIR)/layer_rc.tcl
set layout $::env(RC_DEF)

# Only the first faults are printed, as a changed line of the rules can repeat on every row.
set failures {}
proc fail {reason} {
    lappend ::failures $reason
    if {[llength $::failures] <= 20} {
        puts "kit-update-table: $reason"
    }
}

proc factor_of {layer} {
    if {[dict exists $::raise $layer]} {
        return [dict get $::raise $layer]
    }
    return 1.0
}

proc off {ratio factor limit} {
    return [expr {abs($ratio / $factor - 1.0) > $limit}]
}

proc read_lines {path} {
    if {![file readable $path]} {
        puts "kit-update-table: FAIL, cannot read $path"
        exit 1
    }
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# RULES FILE
# Figure by figure: the coupling and fringe columns of every capacitance table take their
# layer's raise, and every other figure stays as the kit has it.
set original [read_lines $original_rules]
set raised [read_lines $raised_rules]
if {[llength $original] != [llength $raised]} {
    fail "rules have [llength $raised] lines, the kit's [llength $original]"
}
set layer ""
set kind ""
set in_table 0
set rules_ratio [dict create]
set number 0
foreach line $original other $raised {
    incr number
    regexp {^Metal (\d+) (\w+)\s*$} $line -> metal kind
    if {[lindex $line 0] eq "DIST"} {
        set in_table 1
        set layer M$metal
    } elseif {[lindex $line 0] eq "END"} {
        set in_table 0
    }
    if {$in_table && $kind ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 1]]} {
        if {[llength $other] != 4 || [lindex $line 0] ne [lindex $other 0] || [lindex $line 3] ne [lindex $other 3]} {
            fail "rules line $number: spacing or resistance changed"
            continue
        }
        foreach column {1 2} {
            set kit_value [lindex $line $column]
            set raised_value [lindex $other $column]
            if {$kit_value == 0.0} {
                if {$raised_value != 0.0} {
                    fail "rules line $number: a zero capacitance became $raised_value"
                }
                continue
            }
            dict lappend rules_ratio $layer [expr {$raised_value / $kit_value}]
        }
    } elseif {[join $line] ne [join $other]} {
        fail "rules line $number: '[string trim $line]' became '[string trim $other]'"
    }
}

dict for {layer ratios} $rules_ratio {
    set ratios [lsort -real $ratios]
    set wrong 0
    foreach ratio $ratios {
        incr wrong [off $ratio [factor_of $layer] $exact]
    }
    if {$wrong} {
        fail [format "rules: %d of %d %s capacitance figures raised by %.4f to %.4f, not %.2f" $wrong \
            [llength $ratios] $layer [lindex $ratios 0] [lindex $ratios end] [factor_of $layer]]
    }
}

# LIBRARIES AND LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {![file readable $layout]} {
    puts "kit-update-table: FAIL, cannot read $layout"
    exit 1
}
read_def $layout

# ROUTER LAYER RC
# Each command is recorded on its way to OpenROAD, once for the flow's own layer RC and once
# for the raised one.
rename set_layer_rc kit_set_layer_rc
rename set_wire_rc kit_set_wire_rc
proc record_rc {command arguments} {
    set span [expr {[lindex $arguments 0] in {-layer -via} ? 2 : 1}]
    dict set ::recorded [lrange $arguments 0 $span-1] [lrange $arguments $span end]
    $command {*}$arguments
}
proc set_layer_rc {args} { record_rc kit_set_layer_rc $args }
proc set_wire_rc {args} { record_rc kit_set_wire_rc $args }
set ::env(PLATFORM_DIR) $platform
set layer_rc [dict create]
foreach {name path} [list base $base_layer_rc raised $raised_layer_rc] {
    set ::recorded [dict create]
    source $path
    dict set layer_rc $name $::recorded
}
set layer_rc_ratio [dict create]
dict for {key figures} [dict get $layer_rc base] {
    if {![dict exists $layer_rc raised $key]} {
        fail "layer RC: no figure for $key"
        continue
    }
    set other [dict get $layer_rc raised $key]
    if {[dict get $figures -resistance] != [dict get $other -resistance]} {
        fail "layer RC: resistance of $key changed"
    }
    if {[dict exists $figures -capacitance] && [dict get $figures -capacitance] != 0.0} {
        set target [expr {[lindex $key 0] eq "-layer" ? [factor_of [lindex $key 1]] : $wire_raise}]
        set ratio [expr {[dict get $other -capacitance] / [dict get $figures -capacitance]}]
        dict set layer_rc_ratio [lindex $key end] $ratio
        if {[off $ratio $target $exact]} {
            fail [format "layer RC: %s capacitance raised by %.6f, not %.2f" $key $ratio $target]
        }
    }
}
dict for {key figures} [dict get $layer_rc raised] {
    if {![dict exists $layer_rc base $key]} {
        fail "layer RC: $key is not in the flow's own layer RC"
    }
}

# EXTRACTION
# Without merging, each resistor is one wire shape on one layer, and no coupling is grounded.
# OpenRCX computes the coupling to a wire two layers up from the lower layer's tables, and puts
# a share of that capacitance on the upper wire's ground, so M5 and M6 ground read up to 0.3%
# above their raise. Such coupling is held between the two layers' raises.
proc extract_by_layer {rules} {
    extract_parasitics -ext_model_file $rules -coupling_threshold 0 -max_res 0
    set block [ord::get_db_block]
    array set ground {}
    array set resistance {}
    array set coupling {}
    array set layer_of {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        foreach segment [$net getRSegs] {
            set shape [$wire getShape [$segment getShapeId]]
            set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
            set layer_of([$segment getTargetNode]) $layer
            if {![info exists ground($layer)]} {
                set ground($layer) 0.0
                set resistance($layer) 0.0
            }
            set ground($layer) [expr {$ground($layer) + [$segment getCapacitance 0 1.0]}]
            set resistance($layer) [expr {$resistance($layer) + [$segment getResistance 0]}]
        }
    }
    foreach segment [$block getCCSegs] {
        set pair [lsort -unique [list $layer_of([[$segment getSourceCapNode] getId]) \
            $layer_of([[$segment getTargetCapNode] getId])]]
        set key [join $pair -]
        if {![info exists coupling($key)]} {
            set coupling($key) 0.0
        }
        set coupling($key) [expr {$coupling($key) + [$segment getCapacitance 0]}]
    }
    return [list ground [array get ground] resistance [array get resistance] coupling [array get coupling]]
}

set before [extract_by_layer $original_rules]
set after [extract_by_layer $raised_rules]
proc ratio_of {figure key} {
    set base [dict get $::before $figure $key]
    if {![dict exists $::after $figure $key]} {
        return 0.0
    }
    return [expr {$base == 0.0 ? 1.0 : [dict get $::after $figure $key] / $base}]
}

# TABLE
set layers [lsort -dictionary [dict keys [dict merge $rules_ratio [dict get $before ground]]]]
puts [format "kit-update-table: %-5s %5s %9s %9s %11s %7s %11s %7s %10s" layer raise rules layer_rc \
    "ground fF" ratio "coupled fF" ratio resistance]
foreach layer $layers {
    set factor [factor_of $layer]
    set rules "-"
    if {[dict exists $rules_ratio $layer]} {
        set ratios [lsort -real [dict get $rules_ratio $layer]]
        set rules [format "%.4f" [lindex $ratios end]]
    }
    set estimate "-"
    if {[dict exists $layer_rc_ratio $layer]} {
        set estimate [format %.4f [dict get $layer_rc_ratio $layer]]
    }
    set cells [list "-" "-" "-" "-" "-"]
    if {[dict exists $before ground $layer]} {
        set ground [ratio_of ground $layer]
        set resistance [ratio_of resistance $layer]
        lset cells 0 [format %.1f [dict get $before ground $layer]]
        lset cells 1 [format %.4f $ground]
        lset cells 4 [format %.6f $resistance]
        if {$layer ne "via" && [off $ground $factor $tolerance]} {
            fail [format "%s ground capacitance raised by %.4f, not %.2f" $layer $ground $factor]
        }
        if {[off $resistance 1.0 $exact]} {
            fail [format "%s resistance changed by %.6f" $layer $resistance]
        }
    }
    if {[dict exists $before coupling $layer]} {
        set coupled [ratio_of coupling $layer]
        lset cells 2 [format %.1f [dict get $before coupling $layer]]
        lset cells 3 [format %.4f $coupled]
        if {[off $coupled $factor $tolerance]} {
            fail [format "%s coupling raised by %.4f, not %.2f" $layer $coupled $factor]
        }
    }
    set shown [format %.2f $factor]
    if {$layer eq "via"} {
        set shown "-"
    }
    puts [format "kit-update-table: %-5s %5s %9s %9s %11s %7s %11s %7s %10s" $layer $shown $rules $estimate {*}$cells]
}
foreach key [lsort -dictionary [dict keys [dict get $before coupling]]] {
    if {[llength [split $key -]] != 2} {
        continue
    }
    lassign [split $key -] lower upper
    set low [expr {min([factor_of $lower], [factor_of $upper])}]
    set high [expr {max([factor_of $lower], [factor_of $upper])}]
    set coupled [ratio_of coupling $key]
    puts [format "kit-update-table: %-5s %5s %9s %9s %11s %7s %11.1f %7.4f" $key "" "" "" "" "" \
        [dict get $before coupling $key] $coupled]
    if {$coupled < $low * (1.0 - $tolerance) || $coupled > $high * (1.0 + $tolerance)} {
        fail [format "%s coupling raised by %.4f, outside %.2f to %.2f" $key $coupled $low $high]
    }
}
foreach {name key} {signal -signal clock -clock} {
    if {[dict exists $layer_rc_ratio $key]} {
        puts [format "kit-update-table: %s wire capacitance raised by %.4f" $name [dict get $layer_rc_ratio $key]]
    }
}

# VERDICT
foreach layer [dict keys $raise] {
    if {![dict exists $rules_ratio $layer]} {
        fail "rules hold no capacitance of $layer"
    }
}
if {[llength [dict keys [dict get $before ground]]] < 2} {
    fail "$layout holds no routed wire"
}
if {[llength $failures] == 0} {
    puts [format "kit-update-table: PASS every layer within %.1f%% of its raise, resistance unchanged (%s)" \
        [expr {100 * $tolerance}] $layout]
    exit 0
}
puts "kit-update-table: FAIL [llength $failures] faults: [lindex $failures 0]"
exit 1
