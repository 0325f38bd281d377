#!/usr/bin/env tclsh
# Usage: tclsh banned_cells.tcl LIB_DIR OUT_DIR

lassign $argv lib_dir out_dir
if {$lib_dir eq "" || $out_dir eq ""} {
    puts stderr "usage: banned_cells.tcl LIB_DIR OUT_DIR"
    exit 2
}

# LIBERTY READ
# Every Vt has the same cell names at every corner, so the slow views stand for the kit.
set lib_files [lsort [glob -nocomplain -directory $lib_dir \
    asap7sc7p5t_*_RVT_SS_nldm_*.lib* \
    asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
    asap7sc7p5t_*_SLVT_SS_nldm_*.lib*]]
if {[llength $lib_files] == 0} {
    puts stderr "no slow-corner Liberty files under $lib_dir"
    exit 1
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

# A cell has a logic function when an output has a function or the cell holds
# state (flip-flop, latch, clock gate).
set logic_cells [dict create]
foreach path $lib_files {
    set cell ""
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell $name
            dict set logic_cells $cell 0
        } elseif {$cell ne "" && [regexp {^\s*(function|ff|latch|statetable|clock_gating_integrated_cell)\s*[:(]} $line]} {
            dict set logic_cells $cell 1
        }
    }
}

# FAMILIES AND DRIVES
# The drive suffix runs from the last "x<drive>" to the end of the base name, so
# layout variants of one drive (BUFx12f, ICGx4DC) stay in their family.
proc split_name {cell} {
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $cell -> base vt]} {
        return {}
    }
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)([A-Za-z]*)$} $base -> family drive variant]} {
        return {}
    }
    if {[string index $drive 0] eq "p"} {
        set strength [expr {double("0.[string range $drive 1 end]")}]
    } else {
        set strength [expr {double([string map {p .} $drive])}]
    }
    return [list $family $strength $vt]
}

set excluded {^(TIEHI|TIELO|TAPCELL|FILLER|FILLERxp5|DECAP)}
set families [dict create]
set unparsed {}
dict for {cell has_logic} $logic_cells {
    if {!$has_logic || [regexp $excluded $cell]} {
        continue
    }
    set parts [split_name $cell]
    if {$parts eq {}} {
        lappend unparsed $cell
        continue
    }
    lassign $parts family strength vt
    dict lappend families "$family $vt" [list $cell $strength]
}
if {[llength $unparsed] > 0} {
    puts stderr "cells without a drive suffix: [join $unparsed { }]"
    exit 1
}

# BANNED LIST
# Weakest drive of each family in each Vt, and every AOI or OAI with three input groups.
set banned [dict create]
dict for {key members} $families {
    set sorted [lsort -real -index 1 $members]
    set weakest [lindex $sorted 0 1]
    foreach member $sorted {
        if {[lindex $member 1] == $weakest} {
            dict set banned [lindex $member 0] 1
        }
    }
    if {[regexp {^(AOI|OAI)[1-9][1-9][1-9]$} [lindex $key 0]]} {
        foreach member $members {
            dict set banned [lindex $member 0] 1
        }
    }
}

# LOST FAMILIES
set lost {}
dict for {key members} $families {
    set left 0
    foreach member $members {
        if {![dict exists $banned [lindex $member 0]]} {
            incr left
        }
    }
    if {$left == 0} {
        lappend lost [lindex $key 0]
    }
}
set lost [lsort -unique $lost]

# Each pattern must match banned cells only, or synthesis would lose a cell that stays legal.
set patterns {}
foreach family $lost {
    set pattern "${family}x*_ASAP7_75t_*"
    foreach cell [dict keys $logic_cells] {
        if {[string match $pattern $cell] && ![dict exists $banned $cell]} {
            puts stderr "pattern $pattern also matches the legal cell $cell"
            exit 1
        }
    }
    lappend patterns $pattern
}

# OUTPUT
file mkdir $out_dir
set channel [open [file join $out_dir banned.txt] w]
puts $channel [join [lsort [dict keys $banned]] "\n"]
close $channel
set channel [open [file join $out_dir dont_use_families.txt] w]
puts $channel [join $patterns "\n"]
close $channel

set logic_count 0
dict for {cell has_logic} $logic_cells {
    incr logic_count $has_logic
}
puts "liberty files:      [llength $lib_files]"
puts "logic cells:        $logic_count"
puts "families (by Vt):   [dict size $families]"
puts "banned cells:       [dict size $banned]"
puts "families lost:      [llength $lost] ([join $lost {, }])"
