# STARTING UTILIZATION
# Buffers are left out because the floorplan step removes the ones that ABC inserted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
utl::report [format "Outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um (%.2f%%),\
    die %.3f x %.3f um (%.4f:1), margins %.3f and %.3f um" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}]]
