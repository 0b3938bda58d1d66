# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The grid of frame_builder. A TopMetal1 strap fed only at the core's north and south edges drops with
# the square of the core height, about 12 mV over this core's 1.98 mm at frame_builder's 30 mA/mm2, against
# the 24 mV (2%) allowed per rail.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps run mid-row and no wider than 1 um, so that the stacked vias from the rails to TopMetal1
# pass beside them (pdngen cannot place the stacks next to a 2 um strap).
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 75.6 -spacing 36.8 -offset 20.29
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 151.2 -spacing 71.6 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4 and are reached where the Metal5 straps cross them.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
