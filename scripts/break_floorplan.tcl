# Usage: BREAK_DB_IN=3_place.odb BREAK_DIR=dir openroad -no_init -exit scripts/break_floorplan.tcl
# Writes three broken copies of a placed database of frame_builder_bw10 for the floorplan check:
# bank1_mx.odb (bank 1 of lane 5 turned from R0 to MX in place), die_wide.odb (the die a site wider to
# the east) and pin_channel.odb (lane_valid[3] moved to the west edge beside channel 0).

proc load {} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env(BREAK_DB_IN)
    return $db
}

file mkdir $env(BREAK_DIR)

# BANK TURNED
set db [load]
set block [[$db getChip] getBlock]
set bank {}
foreach inst [$block getInsts] {
    if {[regexp {g_lane\\?\[5\\?\].*g_bank\\?\[1\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
        lappend bank $inst
    }
}
if {[llength $bank] != 1} {
    error "[llength $bank] macros for bank 1 of lane 5"
}
set x [[$bank getBBox] xMin]
set y [[$bank getBBox] yMin]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setLocation $x $y
$bank setPlacementStatus FIRM
odb::write_db $db [file join $env(BREAK_DIR) bank1_mx.odb]
odb::dbDatabase_destroy $db

# DIE WIDER
set db [load]
set block [[$db getChip] getBlock]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site_width}] [$die yMax]]
odb::write_db $db [file join $env(BREAK_DIR) die_wide.odb]
odb::dbDatabase_destroy $db

# LANE PIN IN ANOTHER CHANNEL
# lane_valid[3] belongs beside channel 1. Its shape keeps its layer and size and moves to the middle of
# the west edge beside channel 0.
set db [load]
set block [[$db getChip] getBlock]
set banks {}
foreach inst [$block getInsts] {
    if {[regexp {g_lane\\?\[0\\?\].*g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict set banks $index [$inst getBBox]
    }
}
set middle [expr {([[dict get $banks 0] yMax] + [[dict get $banks 1] yMin]) / 2}]
set bpin [lindex [[$block findBTerm "lane_valid\[3\]"] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set x0 [$shape xMin]
set x1 [$shape xMax]
set y0 [expr {$middle - [$shape getDY] / 2}]
set y1 [expr {$y0 + [$shape getDY]}]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
odb::write_db $db [file join $env(BREAK_DIR) pin_channel.odb]
