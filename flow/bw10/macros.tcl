source $::env(LEVEL_DIR)/srams.tcl
set block [ord::get_db_block]
set srams [find_srams $block]
set lanes [dict get $srams lanes]

# GRID
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set bank_master [[dict get $lanes 0 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]

# LANE BANKS
# Two columns flush with the core's west edge and eight rows. Channel k runs between rows 2k and 2k+1
# and serves lane 2k in the west column and lane 2k+1 in the east one: bank 0 of each lane stands below
# the channel (MX) and bank 1 above it (R0), so that every pin edge faces the channel. Rows 2k+1 and
# 2k+2 stand back to back with a seam of 2 um between them, row 0 on the core's south edge and row 7 on
# its north edge, and the four channels share the height that the eight rows and three seams leave.
set seam [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set channel [expr {[$core dy] - 8 * $bank_height - 3 * $seam}]
set channel [expr {($channel / 4 / $grid) * $grid}]
if {$channel <= 0} {
    utl::error FLW 903 "The core is too low for eight rows of lane banks."
}
# The columns stand ten sites (4.8 um) apart, and the seams are 2 um. The macros' n-wells reach their
# edges, and their Metal2 comes within 0.03 um of their top edges. Two macros' n-wells are joined only
# through the supply grid, so the kit's NW.b1 wants 1.8 um of p-well between them, more than its NBL.c
# and NBL.d want (1.2 um, on the n-buried layer that the deck derives 1 um inside each wide n-well) and
# than NW.b and M2.b. Abutted columns break NBL.c, NBL.d and NW.b1, and abutted rows NW.b and M2.b.
set column_gap [expr {10 * $site_width}]
set columns [list [$core xMin] \
    [expr {[$core xMin] + (($bank_width + $site_width - 1) / $site_width) * $site_width + $column_gap}]]
set rows {}
for {set row 0} {$row < 7} {incr row} {
    lappend rows [expr {[$core yMin] + $row * $bank_height + (($row + 1) / 2) * $channel + ($row / 2) * $seam}]
}
lappend rows [expr {[$core yMax] - $bank_height}]

dict for {lane banks} $lanes {
    dict for {bank inst} $banks {
        set row [expr {2 * ($lane / 2) + $bank}]
        $inst setOrient [expr {$bank ? "R0" : "MX"}]
        $inst setLocation [lindex $columns [expr {$lane % 2}]] [lindex $rows $row]
        $inst setPlacementStatus FIRM
    }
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

set macros {}
dict for {lane banks} $lanes {
    lappend macros {*}[dict values $banks]
}
foreach inst [concat $macros $l1_sram] {
    set box [$inst getBBox]
    utl::report [format "Macro %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
utl::report [format "Lane bank channels %.3f um high" [ord::dbu_to_microns $channel]]
