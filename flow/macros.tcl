source $::env(FLOW_DIR)/srams.tcl
set block [ord::get_db_block]
set srams [find_srams $block]
set lane_srams [dict get $srams lanes]

# GRID
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set lane_width [[[dict get $lane_srams 0] getMaster] getWidth]
set lane_height [[[dict get $lane_srams 0] getMaster] getHeight]

# LANE SRAMS
# Two columns flush with the core's west edge. From the bottom the rows are lanes 0 and 2 (MX),
# channel 1, lanes 1 and 3 (R0), lanes 4 and 6 (MX), channel 2, lanes 5 and 7 (R0), so that every
# pin edge faces its channel. The two channels share the height that the four rows and the seam leave.
set seam [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set channel [expr {[$core dy] - 4 * $lane_height - $seam}]
set channel [expr {($channel / 2 / $grid) * $grid}]
if {$channel <= 0} {
    utl::error FLW 903 "The core is too low for four rows of lane SRAMs."
}
# The columns stand ten sites (4.8 um) apart, and the two middle rows back to back with a seam of 2 um
# between them. The macros' n-wells reach their edges, and their Metal2 comes within 0.03 um of their
# top edges. Two macros' n-wells are joined only through the supply grid, so the kit's NW.b1 wants
# 1.8 um of p-well between them, more than its NBL.c and NBL.d want (1.2 um, on the n-buried layer that
# the deck derives 1 um inside each wide n-well) and than NW.b and M2.b. Abutted columns break NBL.c,
# NBL.d and NW.b1, and abutted rows NW.b and M2.b.
set column_gap [expr {10 * $site_width}]
set columns [list [$core xMin] \
    [expr {[$core xMin] + (($lane_width + $site_width - 1) / $site_width) * $site_width + $column_gap}]]
set rows [list [$core yMin] \
    [expr {[$core yMin] + $lane_height + $channel}] \
    [expr {[$core yMin] + 2 * $lane_height + $channel + $seam}] \
    [expr {[$core yMax] - $lane_height}]]
dict for {lane inst} $lane_srams {
    set column [expr {($lane / 2) % 2}]
    set row [expr {2 * ($lane / 4) + $lane % 2}]
    $inst setOrient [expr {$lane % 2 ? "R0" : "MX"}]
    $inst setLocation [lindex $columns $column] [lindex $rows $row]
    $inst setPlacementStatus FIRM
}

# L1 SRAM
# Flush with the core's north edge, and with its east edge to within one site.
set l1_sram [dict get $srams l1]
set l1_width [[$l1_sram getMaster] getWidth]
set l1_height [[$l1_sram getMaster] getHeight]
set l1_x [expr {[$core xMin] + (([$core dx] - $l1_width) / $site_width) * $site_width}]
$l1_sram setOrient R0
$l1_sram setLocation $l1_x [expr {[$core yMax] - $l1_height}]
$l1_sram setPlacementStatus FIRM

foreach inst [concat [dict values $lane_srams] $l1_sram] {
    set box [$inst getBBox]
    utl::report [format "Macro %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
