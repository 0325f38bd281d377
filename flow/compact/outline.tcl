# OUTLINE
# The core holds CORE_ROWS whole rows, the die is CORE_ASPECT_RATIO times as tall as it is wide
# (the flow's ratio is height over width), and CORE_MARGIN rounds up to whole rows and sites.
set row_height 0.270
set site_width 0.054
set aspect [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
set margin $::env(CORE_MARGIN)
set margin_x [expr {ceil($margin / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($margin / $row_height - 1e-6) * $row_height}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_area [expr {$die_width * $die_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: %d rows, die %.3f x %.3f um (%.0f um2, %.4f:1), core %.3f x %.3f um" \
    $::env(CORE_ROWS) $die_width $die_height $die_area [expr {$die_width / $die_height}] \
    $core_width $core_height]

# The area limit is the specification's, so an outline over it stops here rather than at sign-off.
if {$die_area > $::env(DIE_AREA_LIMIT)} {
    utl::error FLW 150 [format "die area %.0f um2 exceeds the limit of %s um2" $die_area $::env(DIE_AREA_LIMIT)]
}
if {abs($die_width / $die_height - $aspect) > 0.005} {
    utl::error FLW 151 [format "die ratio %.4f:1 is not %.1f:1" [expr {$die_width / $die_height}] $aspect]
}
