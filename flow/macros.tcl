# MACRO ROW
# One row along the north edge in data-flow order: staging, Q0, Q1, Q2, R-A, R-B, T.
# Neighbours face each other in pairs across a pin channel, backs abut, and T faces east
# towards the LLR unit.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set row_height 0.270
set channel 14.0
set halo 1.0

# Instance names sort in macro order (0 to 5) when compared as text with numbers.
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
set staging_high [macros_of $block fakeram_256x64]
set staging_low [macros_of $block fakeram7_256x32]
if {[llength $context] != 6 || [llength $staging_high] != 1 || [llength $staging_low] != 1} {
    utl::error FLW 102 "expected six context macros and one of each staging macro, found\
        [llength $context], [llength $staging_high] and [llength $staging_low]"
}

# Bottoms sit on the row grid so that the rows below end cleanly.
proc row_floor {y bottom pitch} {
    return [expr {$bottom + floor(($y - $bottom) / $pitch + 1e-6) * $pitch}]
}

proc place_one {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

set width [expr {[[[lindex $context 0] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[lindex $context 0] getMaster] getHeight] / double($dbu)}]
set row_y [row_floor [expr {$core_top - $height}] $core_bottom $row_height]

# Staging pair: 256x64 above 256x32, both flush west with pins east. The narrow one leaves a
# slot that opens into the first channel.
set high_height [expr {[[[lindex $staging_high 0] getMaster] getHeight] / double($dbu)}]
set low_width [expr {[[[lindex $staging_low 0] getMaster] getWidth] / double($dbu)}]
place_one [lindex $staging_high 0] $core_left [expr {$row_y + $height - $high_height}] MY
place_one [lindex $staging_low 0] $core_left $row_y MY

# Context macros: pins west (R0) after a channel, pins east (MY) backing onto the one before.
set x [expr {$core_left + $width + $channel}]
set orient R0
foreach inst $context {
    place_one $inst $x $row_y $orient
    if {$orient eq "R0"} {
        set x [expr {$x + $width}]
        set orient MY
    } else {
        set x [expr {$x + $width + $channel}]
        set orient R0
    }
}

# KEEP-OUTS
# A halo keeps cells off each macro's edges. The pin channels and the staging slot take soft
# blockages, so global placement leaves them to the capture registers and hold buffers that
# legalisation and repair bring in.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $staging_high $staging_low $context] {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

proc soft_blockage {block x1 y1 x2 y2} {
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

set row_top [expr {$row_y + $height}]
soft_blockage $block [expr {$core_left + $low_width}] $row_y [expr {$core_left + $width}] [expr {$row_top - $high_height}]
set channel_left [expr {$core_left + $width}]
foreach inst $context {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        soft_blockage $block $channel_left $row_y [expr {[$box xMin] / double($dbu)}] $core_top
    }
    set channel_left [expr {[$box xMax] / double($dbu)}]
}

puts "macro row: y [format %.3f $row_y] to [format %.3f $row_top], east end at [format %.3f $channel_left] um"
