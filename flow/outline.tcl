# Core outline from the cell and SRAM area at the starting utilization, for a
# die of the aspect in the settings. The rows and sites are rounded down, so
# that the start is never below the utilization asked for. Rounding the rows
# down widens the core, so the width is then held to the aspect limit, which
# costs at most 0.1 point of utilization.
proc derived_core {cell_area macro_area} {
    global start_utilization die_aspect core_margin aspect_limits
    set site_width 0.48
    set row_height 3.78
    set margin_x [expr {round($core_margin / $site_width) * $site_width}]
    set margin_y [expr {round($core_margin / $row_height) * $row_height}]
    set needed [expr {($cell_area + $macro_area) / $start_utilization}]

    # Die width over height at the aspect: (H + 2 my) r - 2 mx = W, W H = area
    set offset [expr {$die_aspect * 2 * $margin_y - 2 * $margin_x}]
    set height [expr {(-$offset + sqrt($offset * $offset + 4 * $die_aspect * $needed)) / (2 * $die_aspect)}]
    set height [expr {floor($height / $row_height) * $row_height}]
    set width [expr {floor($needed / $height / $site_width) * $site_width}]
    set widest [expr {floor(([lindex $aspect_limits 1] * ($height + 2 * $margin_y) - 2 * $margin_x) / $site_width) * $site_width}]
    set width [expr {min($width, $widest)}]
    return [list [format %.2f $width] [format %.2f $height] $margin_x $margin_y]
}
