# MACRO ROW
# One row along the north edge. MACRO_ARRANGEMENT chooses the order and spacing:
#   row        release 1.0's row, packed from the west edge: staging, Q0, Q1, Q2, R-A, R-B, T
#   data_flow  each macro above its reader: staging and Q at the west beside the reduction and
#              rotation, R-A and R-B mid-way above the search layers, T at the east edge above
#              the LLR unit
# A macro in R0 has its pins on the west edge, in MY on the east edge. Pins that face each
# other share a channel.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set row_height 0.270
set site_width 0.054
set channel 14.0
set halo 1.0

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

set context [macros_of $block fakeram_256x128]
set staging_wide [macros_of $block fakeram_256x64]
set staging_narrow [macros_of $block fakeram7_256x32]
if {[llength $context] != 6 || [llength $staging_wide] != 1 || [llength $staging_narrow] != 1} {
    utl::error FLW 102 "expected six context macros and one of each staging macro, found\
        [llength $context], [llength $staging_wide] and [llength $staging_narrow]"
}
lassign $context q0 q1 q2 r_a r_b transform

proc width_of {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}
proc height_of {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

# Bottoms sit on the row grid and left edges on the site grid.
proc grid_floor {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

set width [width_of $q0]
set height [height_of $q0]
set row_y [grid_floor [expr {$core_top - $height}] $core_bottom $row_height]
set row_top [expr {$row_y + $height}]

# Left edge of each context macro, in um from the core's west edge, and its orientation.
set first [expr {$width + $channel}]
switch $::env(MACRO_ARRANGEMENT) {
    row {
        set slots [list $q0 $first R0 $q1 [expr {$first + $width}] MY \
            $q2 [expr {$first + 2 * $width + $channel}] R0 $r_a [expr {$first + 3 * $width + $channel}] MY \
            $r_b [expr {$first + 4 * $width + 2 * $channel}] R0 $transform [expr {$first + 5 * $width + 2 * $channel}] MY]
    }
    data_flow {
        set core_width [expr {$core_right - $core_left}]
        set r_left [grid_floor [expr {0.56 * $core_width}] 0 $site_width]
        set slots [list $q0 $first R0 $q1 [expr {$first + $width}] MY \
            $q2 [expr {$first + 2 * $width + $channel}] R0 \
            $r_a $r_left R0 $r_b [expr {$r_left + $width}] MY \
            $transform [grid_floor [expr {$core_width - $width}] 0 $site_width] R0]
    }
    default {
        utl::error FLW 103 "MACRO_ARRANGEMENT is row or data_flow, not $::env(MACRO_ARRANGEMENT)"
    }
}

proc place_one {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Staging pair: 256x64 above 256x32, both flush west with pins east. The narrow one leaves a
# slot that opens into the first channel. It sits one row lower than the others, because the
# supply pins along the two macros' facing edges, abutted, stand 48 nm apart where the
# technology LEF's M4 spacing asks 72 nm, and the router's check marks them.
set wide_height [height_of [lindex $staging_wide 0]]
set narrow_width [width_of [lindex $staging_narrow 0]]
place_one [lindex $staging_wide 0] $core_left [expr {$row_top - $wide_height}] MY
place_one [lindex $staging_narrow 0] $core_left [expr {$row_y - $row_height}] MY
foreach {inst x orient} $slots {
    place_one $inst [expr {$core_left + $x}] $row_y $orient
}

# KEEP-OUTS
# A halo keeps cells off each macro's edges. Channels between facing pins and the staging slot
# take soft blockages, so global placement leaves them to the capture registers and hold
# buffers that legalisation and repair bring in.
set macros [concat $staging_wide $staging_narrow $context]
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

set kept_out 0.0
proc soft_blockage {block x1 y1 x2 y2} {
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
    return [expr {($x2 - $x1) * ($y2 - $y1)}]
}

set staging_right [expr {$core_left + $width}]
set kept_out [expr {$kept_out + [soft_blockage $block [expr {$core_left + $narrow_width + $halo}] $row_y \
    $staging_right [expr {$row_top - $wide_height}]]}]

# A channel lies between an east-facing edge and the next west-facing macro, where they stand
# no more than two channels apart. The staging pair counts as one macro facing east.
set previous_right $staging_right
set previous_orient MY
foreach {inst x orient} $slots {
    set left [expr {$previous_right + $halo}]
    set right [expr {$core_left + $x - $halo}]
    if {$orient eq "R0" && $previous_orient eq "MY" && $right > $left && $right - $left <= 2 * $channel} {
        set kept_out [expr {$kept_out + [soft_blockage $block $left $row_y $right $core_top]}]
    }
    set previous_right [expr {$core_left + $x + $width}]
    set previous_orient $orient
}

# DENSITY BUDGET
# Free rows are the core less the macros with their halos and the blocked channels.
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] / double($dbu) - $halo, $core_left)}]
    set x2 [expr {min([$box xMax] / double($dbu) + $halo, $core_right)}]
    set y1 [expr {max([$box yMin] / double($dbu) - $halo, $core_bottom)}]
    set y2 [expr {min([$box yMax] / double($dbu) + $halo, $core_top)}]
    set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
set free [expr {$core_area - $macro_area - $kept_out}]
puts [format "macro row: %s, y %.3f to %.3f um" $::env(MACRO_ARRANGEMENT) $row_y $row_top]
puts [format "density budget: core %.0f um2, macros with halos %.0f um2, channels %.0f um2, free rows %.0f um2, cells %.0f um2 (%.1f%% of the free rows)" \
    $core_area $macro_area $kept_out $free $cell_area [expr {100.0 * $cell_area / $free}]]
