source $::env(LEVEL_DIR)/srams.tcl
set block [ord::get_db_block]
set srams [find_srams $block]
set lanes [dict get $srams lanes]

proc box_um {inst side} {
    return [ord::dbu_to_microns [[$inst getBBox] $side]]
}

proc middle_um {inst} {
    return [expr {([box_um $inst yMin] + [box_um $inst yMax]) / 2}]
}

# PORTS BY INTERFACE
set lane_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^lane_(valid|ready)\[(\d+)\]$} $name -> kind lane]} {
        dict lappend lane_ports $lane $name
    } elseif {[regexp {^lane_cell\[(\d+)\]$} $name -> bit]} {
        dict lappend lane_ports [expr {$bit / 32}] $name
    } elseif {[regexp {^(cell|l1|s_axi)_} $name -> interface]} {
        dict lappend ports $interface $name
    } elseif {[$bterm getSigType] ni {POWER GROUND}} {
        dict lappend ports control $name
    }
}

# LANES, WEST
# Lanes 2k and 2k+1 enter beside channel k, in a band from the middle of the bank row below the
# channel to the middle of the row above it.
foreach channel {0 1 2 3} {
    set west_lane [expr {2 * $channel}]
    set east_lane [expr {$west_lane + 1}]
    set bottom [middle_um [dict get $lanes $west_lane 0]]
    set top [middle_um [dict get $lanes $west_lane 1]]
    set_io_pin_constraint -pin_names [concat [dict get $lane_ports $west_lane] [dict get $lane_ports $east_lane]] \
        -region [format "left:%.3f-%.3f" $bottom $top]
}

# CELL STREAM, EAST
# Between channels 1 and 2, beside the output multiplexer.
set_io_pin_constraint -pin_names [dict get $ports cell] -region [format "right:%.3f-%.3f" \
    [box_um [dict get $lanes 2 1] yMin] [box_um [dict get $lanes 4 0] yMax]]

# L1 ENCODER, NORTH
# West of the L1 SRAM, above the east region. Pins along the north and south edges keep out of the
# macros' halos.
set halo $::env(MACRO_ROWS_HALO_X)
set lanes_east 0.0
dict for {lane banks} $lanes {
    dict for {bank inst} $banks {
        set lanes_east [expr {max($lanes_east, [box_um $inst xMax])}]
    }
}
set lanes_east [expr {$lanes_east + $halo}]
set l1_west [expr {[box_um [dict get $srams l1] xMin] - $halo}]
set_io_pin_constraint -pin_names [dict get $ports l1] -region [format "top:%.3f-%.3f" $lanes_east $l1_west]

# CLOCKS, RESETS, TEST AND AXI4-LITE, SOUTH
# Clocks, resets and test controls take the first CONTROL_PIN_STRIP um of the east region, where the
# clock trunk rises; the AXI4-Lite slave takes the rest.
set strip_east [expr {$lanes_east + $::env(CONTROL_PIN_STRIP)}]
set_io_pin_constraint -pin_names [dict get $ports control] \
    -region [format "bottom:%.3f-%.3f" $lanes_east $strip_east]
set_io_pin_constraint -pin_names [dict get $ports s_axi] -region [format "bottom:%.3f-%.3f" \
    $strip_east [ord::dbu_to_microns [[$block getCoreArea] xMax]]]

set counts [lmap {interface names} $ports {list $interface [llength $names]}]
utl::report "Pin regions: lanes [lmap {lane names} $lane_ports {llength $names}], [join $counts {, }]"
