# Usage: CHECK_DB=placed.odb CHECK_SYNTH_DB=1_synth.odb openroad -no_init -exit scripts/check_floorplan.tcl
# The flow's settings are read from the environment, as flow/Makefile exports them. LEVEL, if set, is
# frame_builder (the default) or frame_builder_bw10. On a layout after a metal-only ECO, CHECK_USED (else
# eco2_spares_used.txt beside CHECK_DB) lists the spare cells that it connected, and a used spare register
# is counted as a scan flop of the function.

# TARGETS
set level frame_builder
if {[info exists env(LEVEL)] && $env(LEVEL) ne ""} {
    set level $env(LEVEL)
}
if {$level eq "frame_builder"} {
    set target_die {0 0 2669.280 1905.120}          ;# um, fixed at RTL freeze
    set target_core {20.160 18.900 2649.120 1886.220} ;# um, the die less 20 um on the site and row grids
    set lane_master RM_IHPSG13_2P_1024x32_c2_bm_bist
    set lane_macros 8
} elseif {$level eq "frame_builder_bw10"} {
    # The derivative's outline is the one in its flow settings, held to the same utilization, aspect
    # ratio and margins below.
    set target_die [expr {[info exists env(DIE_AREA)] ? $env(DIE_AREA) : ""}]
    set target_core [expr {[info exists env(CORE_AREA)] ? $env(CORE_AREA) : ""}]
    set lane_master RM_IHPSG13_2P_512x32_c2_bm_bist
    set lane_macros 16
} else {
    puts "MISS   level $level, frame_builder or frame_builder_bw10 expected"
    puts "FLOORPLAN CHECK: 1 checked, 1 missed"
    exit 1
}
set target_utilization 52.0   ;# percent of the core: standard cells less buffers, and macros
set utilization_tolerance 0.5 ;# percentage points
set target_aspect 1.4         ;# die width over height
set aspect_tolerance 0.005    ;# relative
set target_margin 20.0        ;# um, rounded to the site grid across and the row grid up and down
set target_halo 10.0          ;# um of keep-out around every macro
set target_seam 2.0           ;# um between two rows of lane SRAMs that stand back to back (kit's NW.b1)
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set chip_layers {TopMetal2 TopVia2}
set target_chains 16
set l1_master RM_IHPSG13_2P_256x32_c2_bm_bist

# RESULTS
set checked 0
set missed 0

proc check {item ok detail} {
    incr ::checked
    if {$ok} {
        puts [format "ok     %-34s %s" $item $detail]
    } else {
        incr ::missed
        puts [format "MISS   %-34s %s" $item $detail]
    }
}

proc finish {} {
    puts "FLOORPLAN CHECK: $::checked checked, $::missed missed"
    exit [expr {$::missed > 0}]
}

# A setting that the environment lacks reads as "unset", which no target accepts.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return unset
    }
    return $::env($name)
}

proc um {dbu} {
    return [expr {double($dbu) / $::dbu}]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# DATABASES
foreach name {CHECK_DB CHECK_SYNTH_DB} {
    if {![info exists env($name)] || ![file readable $env($name)]} {
        check "input $name" 0 "cannot read [expr {[info exists env($name)] ? $env($name) : {(unset)}}]"
        finish
    }
}
if {[catch {read_db $env(CHECK_DB)} message]} {
    check "input CHECK_DB" 0 "cannot read $env(CHECK_DB): $message"
    finish
}
set synth_db [odb::dbDatabase_create]
if {[catch {odb::read_db $synth_db $env(CHECK_SYNTH_DB)} message]} {
    check "input CHECK_SYNTH_DB" 0 "cannot read $env(CHECK_SYNTH_DB): $message"
    finish
}
puts "Placed database $env(CHECK_DB), synthesized netlist $env(CHECK_SYNTH_DB)"
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set rows [$block getRows]
if {![llength $rows]} {
    check "rows" 0 "the database has no rows"
    finish
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# FLOW SETTINGS
foreach {name target} [list DIE_AREA $target_die CORE_AREA $target_core] {
    set value [setting $name]
    set equal [expr {[llength $value] == 4}]
    foreach number $value expected $target {
        if {![string is double -strict $number] || abs($number - $expected) > 0.0005} {
            set equal 0
        }
    }
    check "setting $name" $equal $value
}
set value [setting MAX_ROUTING_LAYER]
check "setting MAX_ROUTING_LAYER" [expr {$value eq $top_signal_layer}] $value
set value [setting MIN_ROUTING_LAYER]
check "setting MIN_ROUTING_LAYER" [expr {$value in $signal_layers}] $value
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    set value [setting $name]
    check "setting $name" [expr {[string is double -strict $value] && $value >= $target_halo}] "$value um"
}

# OUTLINE
proc same_box {box target} {
    set found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[llength $target] != 4} {
        return 0
    }
    foreach number $found expected $target {
        if {![string is double -strict $expected] || abs($number - $expected) > 0.0005} {
            return 0
        }
    }
    return 1
}
check "die" [same_box $die $target_die] [format "%.3f %.3f %.3f %.3f um" [um [$die xMin]] [um [$die yMin]] \
    [um [$die xMax]] [um [$die yMax]]]
check "core" [same_box $core $target_core] [format "%.3f %.3f %.3f %.3f um" [um [$core xMin]] \
    [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check "die aspect ratio" [near [expr {$die_width / $die_height}] $target_aspect \
    [expr {$target_aspect * $aspect_tolerance}]] [format "%.3f x %.3f um, %.4f:1" $die_width $die_height \
    [expr {$die_width / $die_height}]]
set west [um [expr {[$core xMin] - [$die xMin]}]]
set east [um [expr {[$die xMax] - [$core xMax]}]]
set south [um [expr {[$core yMin] - [$die yMin]}]]
set north [um [expr {[$die yMax] - [$core yMax]}]]
set margins [format "west %.3f, east %.3f, south %.3f, north %.3f um" $west $east $south $north]
check "core margin, west and east" [expr {[near $west $east 0.001] && [near $west $target_margin \
    [expr {[um $site_width] / 2}]]}] $margins
check "core margin, south and north" [expr {[near $south $north 0.001] && [near $south $target_margin \
    [expr {[um $row_height] / 2}]]}] $margins

set logic_area 0.0
set macro_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
        set logic_area [expr {$logic_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
check "starting utilization" [near $utilization $target_utilization $utilization_tolerance] \
    [format "%.2f %% (cells %.0f um2 and macros %.0f um2 of %.0f um2)" $utilization $logic_area \
    $macro_area $core_area]

# MACROS
# A lane SRAM is keyed by its lane, and with FB_BW10 a lane bank by its lane and bank.
set lanes {}
set l1_srams {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $lane_master \
        && [regexp {g_lane\\?\[(\d+)\\?\](?:.*g_bank\\?\[(\d+)\\?\])?} [$inst getName] -> lane bank]} {
        dict set lanes [expr {$level eq "frame_builder" ? $lane : "$lane $bank"}] $inst
    } elseif {$master eq $l1_master} {
        lappend l1_srams $inst
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {$level eq "frame_builder"} {
    set expected_keys {0 1 2 3 4 5 6 7}
    set found_keys [lsort -integer [dict keys $lanes]]
    check "lane SRAMs by master and index" [expr {$found_keys eq $expected_keys}] "lanes $found_keys"
} else {
    set expected_keys [concat {*}[lmap lane {0 1 2 3 4 5 6 7} {list "$lane 0" "$lane 1"}]]
    set found_keys [lsort -dictionary [dict keys $lanes]]
    check "lane banks by master and index" [expr {$found_keys eq $expected_keys}] \
        "lane and bank [join [lmap key $found_keys {join $key .}] { }]"
}
check "L1 SRAM by master" [expr {[llength $l1_srams] == 1}] "[llength $l1_srams] found"
check "no other macros" [expr {[llength $macros] == $lane_macros + 1}] "[llength $macros] macros"
if {$found_keys ne $expected_keys || [llength $l1_srams] != 1} {
    finish
}
set l1_sram [lindex $l1_srams 0]

proc box {inst side} {
    return [[$inst getBBox] $side]
}

proc lane {index} {
    return [dict get $::lanes $index]
}

proc bank {index bank} {
    return [dict get $::lanes "$index $bank"]
}

foreach inst $macros {
    set key [lindex [dict keys [dict filter $lanes value $inst]] 0]
    set label [expr {$inst eq $l1_sram ? "L1 SRAM" : "lane [join $key { bank }]"}]
    set location [$inst getLocation]
    set on_grid [expr {[lindex $location 0] % $grid == 0 && [lindex $location 1] % $grid == 0 \
        && ([lindex $location 0] - [$core xMin]) % $site_width == 0}]
    check "$label placement" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && $on_grid}] \
        "[$inst getPlacementStatus] at ([um [lindex $location 0]], [um [lindex $location 1]])"
}

if {$level eq "frame_builder"} {
    # Rows from the bottom: lanes 0 and 2 MX, channel 1, lanes 1 and 3 R0, lanes 4 and 6 MX, channel 2,
    # lanes 5 and 7 R0. Lanes 0, 1, 4 and 5 form the west column.
    dict for {index inst} $lanes {
        set expected [expr {$index % 2 ? "R0" : "MX"}]
        check "lane $index orientation" [expr {[$inst getOrient] eq $expected}] \
            "[$inst getOrient], $expected expected"
    }
    foreach index {0 1 4 5} {
        check "lane $index flush west" [expr {[box [lane $index] xMin] == [$core xMin]}] \
            "x [um [box [lane $index] xMin]], core [um [$core xMin]]"
        set neighbour [lane [expr {$index + 2}]]
        set gap [expr {[box $neighbour xMin] - [box [lane $index] xMax]}]
        # The columns stand ten sites apart for the kit's n-buried layer spacing, rounded up to a site.
        check "lane [expr {$index + 2}] beside lane $index" \
            [expr {$gap >= 10 * $site_width && $gap < 11 * $site_width}] "gap [um $gap] um, ten sites expected"
    }
    foreach index {0 2} {
        check "lane $index flush south" [expr {[box [lane $index] yMin] == [$core yMin]}] \
            "y [um [box [lane $index] yMin]], core [um [$core yMin]]"
    }
    foreach index {5 7} {
        check "lane $index flush north" [expr {[box [lane $index] yMax] == [$core yMax]}] \
            "y [um [box [lane $index] yMax]], core [um [$core yMax]]"
    }
    foreach {lower upper} {1 4 3 6} {
        set seam [expr {[box [lane $upper] yMin] - [box [lane $lower] yMax]}]
        check "lanes $lower and $upper a seam apart" [expr {$seam == round($target_seam * $dbu)}] \
            "[um [box [lane $lower] yMax]] and [um [box [lane $upper] yMin]] um, seam [um $seam] um"
    }
    foreach {below above} {0 1 2 3 4 5 6 7} {
        check "lanes $below and $above in line" [expr {[box [lane $below] xMin] == [box [lane $above] xMin]}] \
            "x [um [box [lane $below] xMin]] and [um [box [lane $above] xMin]] um"
    }
    set channel_1 [expr {[box [lane 1] yMin] - [box [lane 0] yMax]}]
    set channel_2 [expr {[box [lane 5] yMin] - [box [lane 4] yMax]}]
    check "channels of equal height" [expr {$channel_1 > 0 && abs($channel_1 - $channel_2) <= 2 * $grid}] \
        "[um $channel_1] and [um $channel_2] um"

    # Every lane SRAM's signal pins must lie on the edge that faces its channel.
    dict for {index inst} $lanes {
        set pin_y {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                lappend pin_y [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]
            }
        }
        set edge [expr {$index % 2 ? [box $inst yMin] : [box $inst yMax]}]
        set channel_side [expr {$index % 2 ? "south" : "north"}]
        set far [expr {max(abs([tcl::mathfunc::min {*}$pin_y] - $edge), abs([tcl::mathfunc::max {*}$pin_y] - $edge))}]
        check "lane $index pins face channel" [expr {$far <= $dbu}] \
            "pins within [um $far] um of its $channel_side edge"
    }
} else {
    # Rows from the bottom: banks 0 of lanes 0 and 1 MX, channel 0, banks 1 of lanes 0 and 1 R0, banks 0
    # of lanes 2 and 3 MX, channel 1, and so on to channel 3. Even lanes form the west column.
    dict for {key inst} $lanes {
        lassign $key index bank_index
        set expected [expr {$bank_index ? "R0" : "MX"}]
        check "lane $index bank $bank_index orientation" [expr {[$inst getOrient] eq $expected}] \
            "[$inst getOrient], $expected expected"
    }
    foreach index {0 2 4 6} {
        foreach bank_index {0 1} {
            set west [bank $index $bank_index]
            set east [bank [expr {$index + 1}] $bank_index]
            check "lane $index bank $bank_index flush west" [expr {[box $west xMin] == [$core xMin]}] \
                "x [um [box $west xMin]], core [um [$core xMin]]"
            set gap [expr {[box $east xMin] - [box $west xMax]}]
            # The columns stand ten sites apart for the kit's n-buried layer spacing, rounded up to a site.
            check "lane [expr {$index + 1}] bank $bank_index beside lane $index" \
                [expr {$gap >= 10 * $site_width && $gap < 11 * $site_width && [box $east yMin] == [box $west yMin]}] \
                "gap [um $gap] um, ten sites expected, y [um [box $west yMin]] and [um [box $east yMin]] um"
        }
    }
    foreach column {0 1} {
        set x {}
        dict for {key inst} $lanes {
            if {[lindex $key 0] % 2 == $column} {
                lappend x [um [box $inst xMin]]
            }
        }
        check "[lindex {west east} $column] column in line" [expr {[llength [lsort -unique $x]] == 1}] \
            "x [lsort -unique -real $x] um"
    }
    foreach index {0 1} {
        check "lane $index bank 0 flush south" [expr {[box [bank $index 0] yMin] == [$core yMin]}] \
            "y [um [box [bank $index 0] yMin]], core [um [$core yMin]]"
    }
    foreach index {6 7} {
        check "lane $index bank 1 flush north" [expr {[box [bank $index 1] yMax] == [$core yMax]}] \
            "y [um [box [bank $index 1] yMax]], core [um [$core yMax]]"
    }
    foreach index {0 1 2 3 4 5} {
        set lower [bank $index 1]
        set upper [bank [expr {$index + 2}] 0]
        set seam [expr {[box $upper yMin] - [box $lower yMax]}]
        check "lane $index bank 1 and lane [expr {$index + 2}] bank 0 a seam apart" \
            [expr {$seam == round($target_seam * $dbu)}] \
            "[um [box $lower yMax]] and [um [box $upper yMin]] um, seam [um $seam] um"
    }
    set channels [lmap index {0 2 4 6} {expr {[box [bank $index 1] yMin] - [box [bank $index 0] yMax]}}]
    check "channels of equal height" [expr {[tcl::mathfunc::min {*}$channels] > 0 \
        && [tcl::mathfunc::max {*}$channels] - [tcl::mathfunc::min {*}$channels] <= 2 * $grid}] \
        "[join [lmap channel $channels {um $channel}] {, }] um"

    # Every lane bank's signal pins must lie on the edge that faces its channel.
    dict for {key inst} $lanes {
        lassign $key index bank_index
        set pin_y {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                lappend pin_y [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]
            }
        }
        set edge [expr {$bank_index ? [box $inst yMin] : [box $inst yMax]}]
        set channel_side [expr {$bank_index ? "south" : "north"}]
        set far [expr {max(abs([tcl::mathfunc::min {*}$pin_y] - $edge), abs([tcl::mathfunc::max {*}$pin_y] - $edge))}]
        check "lane $index bank $bank_index pins face channel" [expr {$far <= $dbu}] \
            "pins within [um $far] um of its $channel_side edge"
    }
}

check "L1 SRAM orientation" [expr {[$l1_sram getOrient] eq "R0"}] "[$l1_sram getOrient], R0 expected"
check "L1 SRAM flush north" [expr {[box $l1_sram yMax] == [$core yMax]}] \
    "y [um [box $l1_sram yMax]], core [um [$core yMax]]"
set gap [expr {[$core xMax] - [box $l1_sram xMax]}]
check "L1 SRAM flush east" [expr {$gap >= 0 && $gap < $site_width}] "gap [um $gap] um, within one site"

set overlaps 0
foreach first $macros {
    foreach second $macros {
        if {$first ne $second && [box $first xMin] < [box $second xMax] && [box $second xMin] < [box $first xMax] \
            && [box $first yMin] < [box $second yMax] && [box $second yMin] < [box $first yMax]} {
            incr overlaps
        }
    }
}
check "macros apart" [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping pairs"

# KEEP-OUTS
set halo [expr {round($target_halo * $dbu)}]
set rows_inside 0
set cells_inside 0
foreach inst $macros {
    set x0 [expr {[box $inst xMin] - $halo}]
    set y0 [expr {[box $inst yMin] - $halo}]
    set x1 [expr {[box $inst xMax] + $halo}]
    set y1 [expr {[box $inst yMax] + $halo}]
    foreach row $rows {
        set rect [$row getBBox]
        if {[$rect xMin] < $x1 && $x0 < [$rect xMax] && [$rect yMin] < $y1 && $y0 < [$rect yMax]} {
            incr rows_inside
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
            continue
        }
        set rect [$cell getBBox]
        if {[$rect xMin] < $x1 && $x0 < [$rect xMax] && [$rect yMin] < $y1 && $y0 < [$rect yMax]} {
            incr cells_inside
        }
    }
}
check "keep-out rows" [expr {$rows_inside == 0}] "$rows_inside rows within $target_halo um of a macro"
check "keep-out cells" [expr {$cells_inside == 0}] "$cells_inside cells within $target_halo um of a macro"

# PINS BY INTERFACE
set lanes_east [box [expr {$level eq "frame_builder" ? [lane 2] : [bank 1 0]}] xMax]
set axi_west [$die xMax]
foreach bterm [$block getBTerms] {
    if {[string match s_axi_* [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
            foreach rect [$bpin getBoxes] {
                set axi_west [expr {min($axi_west, [$rect xMin])}]
            }
        }
    }
}
set misplaced {}
set wrong_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
        lappend misplaced "$name unplaced"
        continue
    }
    set rect [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$rect getTechLayer] getName]
    if {$layer ni $signal_layers} {
        lappend wrong_layer "$name on $layer"
    }
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
    if {[$rect xMin] == [$die xMin]} {
        set side west
    } elseif {[$rect xMax] == [$die xMax]} {
        set side east
    } elseif {[$rect yMin] == [$die yMin]} {
        set side south
    } elseif {[$rect yMax] == [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    if {[regexp {^lane_(valid|ready|cell)\[(\d+)\]$} $name -> kind bit] && $level eq "frame_builder"} {
        set index [expr {$kind eq "cell" ? $bit / 32 : $bit}]
        set base [expr {$index < 4 ? 0 : 4}]
        set ok [expr {$side eq "west" && $y > [box [lane $base] yMax] && $y < [box [lane [expr {$base + 1}]] yMin]}]
        set where "west, in channel [expr {$base / 4 + 1}]"
    } elseif {[regexp {^lane_(valid|ready|cell)\[(\d+)\]$} $name -> kind bit]} {
        # Lanes 2k and 2k+1 enter beside channel k, between the middles of the banks around it.
        set index [expr {$kind eq "cell" ? $bit / 32 : $bit}]
        set base [expr {$index - $index % 2}]
        set bottom [expr {([box [bank $base 0] yMin] + [box [bank $base 0] yMax]) / 2}]
        set top [expr {([box [bank $base 1] yMin] + [box [bank $base 1] yMax]) / 2}]
        set ok [expr {$side eq "west" && $y > $bottom && $y < $top}]
        set where "west, beside channel [expr {$base / 2}]"
    } elseif {[string match cell_* $name] && $level eq "frame_builder"} {
        set ok [expr {$side eq "east" && $y > [box [lane 1] yMin] && $y < [box [lane 4] yMax]}]
        set where "east, between the channels"
    } elseif {[string match cell_* $name]} {
        set ok [expr {$side eq "east" && $y > [box [bank 2 1] yMin] && $y < [box [bank 4 0] yMax]}]
        set where "east, between channels 1 and 2"
    } elseif {[string match l1_* $name]} {
        set ok [expr {$side eq "north" && $x > $lanes_east && $x < [box $l1_sram xMin]}]
        set where "north, west of the L1 SRAM"
    } elseif {[string match s_axi_* $name]} {
        set ok [expr {$side eq "south" && $x > $lanes_east}]
        set where "south, under the east region"
    } else {
        set ok [expr {$side eq "south" && $x > $lanes_east && $x < $axi_west}]
        set where "south, west of the AXI4-Lite pins"
    }
    if {!$ok} {
        lappend misplaced "$name on the $side edge at ([um $x], [um $y]), $where expected"
    }
}
check "pin sides by interface" [expr {![llength $misplaced]}] \
    "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins signal pins [lrange $misplaced 0 4]"
check "pin layers" [expr {![llength $wrong_layer]}] "[llength $wrong_layer] outside $signal_layers [lrange $wrong_layer 0 4]"

# PIN LOCATIONS
# frame_builder drops in for release 1.1, so every signal pin must have the shape that FOOTPRINT_TCL gives
# it. The derivative's pins are placed by the flow inside the regions checked above.
if {$level eq "frame_builder"} {
    set listed 0
    set moved {}
    set locations [setting FOOTPRINT_TCL]
    if {[file readable $locations]} {
        set handle [open $locations]
        foreach line [split [read $handle] \n] {
            if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} \
                $line -> name layer x y width height]} {
                continue
            }
            incr listed
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
                lappend moved "$name missing"
                continue
            }
            set rect [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set found [list [[$rect getTechLayer] getName] [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
            set expected [list $layer [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] \
                [expr {$y + $height / 2}]]
            if {[lindex $found 0] ne $layer} {
                lappend moved "$name on [lindex $found 0]"
                continue
            }
            foreach number [lrange $found 1 end] target [lrange $expected 1 end] {
                if {abs($number - $target) > 0.0005} {
                    lappend moved "$name at [lrange $found 1 end]"
                    break
                }
            }
        }
        close $handle
    }
    check "pin locations" [expr {$listed == $signal_pins && ![llength $moved]}] \
        "$listed of $signal_pins signal pins listed in $locations, [llength $moved] elsewhere [lrange $moved 0 4]"
}

# ROUTING AND SUPPLY LAYERS
set chip_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$wire getTechLayer] getName]
            }
            if {$layer in $chip_layers} {
                incr chip_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach rect [$bpin getBoxes] {
            if {[[$rect getTechLayer] getName] in $chip_layers} {
                incr chip_shapes
            }
        }
    }
}

# Routed wires are read with the wire decoder, since dbWire getShape takes no dbShape from Tcl. A via
# counts by its top layer.
set wired_nets 0
set high_shapes 0
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired_nets
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$step == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {$layer ne "NULL" && ([$layer getRoutingLevel] > $top_level || [$layer getName] in $chip_layers)} {
            incr high_shapes
        }
    }
}
check "nothing on TopMetal2" [expr {$chip_shapes == 0}] "$chip_shapes supply or pin shapes on $chip_layers"
check "signal wires up to $top_signal_layer" [expr {$high_shapes == 0}] \
    "$high_shapes shapes above it on $wired_nets wired nets"

foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach rect [$bpin getBoxes] {
                dict incr layers [[$rect getTechLayer] getName]
            }
        }
    }
    check "supply pins $net_name" [expr {[dict keys $layers] eq [list $supply_pin_layer]}] \
        "[expr {$bterm eq "NULL" ? "no pin" : $layers}]"
}

# SCAN
set plain_flops {}
set gates_without_test 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        lappend plain_flops [$inst getName]
    } elseif {[string match sg13g2_lgcp* $master]} {
        incr gates_without_test
    }
}
check "scan flops" [expr {![llength $plain_flops]}] "[llength $plain_flops] flops without scan [lrange $plain_flops 0 2]"
check "clock gates with test enable" [expr {$gates_without_test == 0}] "$gates_without_test without"

# SCAN CHAINS
# Each chain is traced from scan_in[k] through buffers and delay cells to the scan input of its first
# flop, and on from every flop's output to the one scan input that it feeds, until it reaches
# scan_out[k]. A flop's domain is the clock port that its clock pin traces back to.
proc pass_through {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc scan_loads {net depth} {
    set loads {}
    if {$net eq "NULL" || $depth > 32} {
        return $loads
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads [list flop $inst]
        } elseif {[pass_through $inst]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT"} {
                    lappend loads {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $loads
}

proc source_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[pass_through $driver] || [string match sg13g2_inv* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return $master
        }
    }
    return none
}

# Unused spare registers, whose clock, scan enable and scan input are tied low, stand outside the chains.
set used_file [file join [file dirname $env(CHECK_DB)] eco2_spares_used.txt]
if {[info exists env(CHECK_USED)]} {
    set used_file $env(CHECK_USED)
} elseif {![file exists $used_file]} {
    set used_file ""
}
set used {}
if {$used_file ne ""} {
    if {[catch {open $used_file} stream]} {
        check "input CHECK_USED" 0 "cannot read $used_file"
        finish
    }
    foreach line [split [read $stream] "\n"] {
        if {[string trim $line] ne ""} {
            lappend used [lindex [split $line "\t"] 0]
        }
    }
    close $stream
}
set scan_flops {}
set spare_flops {}
set used_flops {}
set flop_domain {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    dict set flop_domain $inst [source_port [[$inst findITerm CLK] getNet]]
    if {[lsearch -exact $used [$inst getName]] >= 0} {
        lappend used_flops $inst
        lappend scan_flops $inst
    } elseif {[string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        lappend scan_flops $inst
    }
}
set axi_flops [llength [dict keys [dict filter $flop_domain value axi_aclk]]]
set clk_flops [llength [dict keys [dict filter $flop_domain value clk]]]
check "flop clock domains" [expr {$clk_flops + $axi_flops == [llength $scan_flops]}] \
    "$clk_flops on clk, $axi_flops on axi_aclk, [expr {[llength $scan_flops] - $clk_flops - $axi_flops}] on neither"

set enable_misses 0
foreach inst $scan_flops {
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        incr enable_misses
    }
}
check "scan enable" [expr {$enable_misses == 0}] "$enable_misses scan flops not enabled from scan_en"

set chains [setting SCAN_CHAINS]
check "setting SCAN_CHAINS" [expr {$chains eq $target_chains}] $chains
if {![string is integer -strict $chains]} {
    finish
}

# The chains are shared out in proportion to each domain's flops, and the chains of axi_aclk take the
# highest ports.
set axi_chains [expr {max(1, round(double($chains) * $axi_flops / max(1, [llength $scan_flops])))}]
set first_stage_pattern {u_sync\.first_stage|stages\\?\[0\\?\]}
set on_chain {}
set lengths {}
for {set index 0} {$index < $chains} {incr index} {
    set expected [expr {$index < $chains - $axi_chains ? "clk" : "axi_aclk"}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set loads [expr {$scan_in eq "NULL" ? {} : [scan_loads [$scan_in getNet] 0]}]
    set members {}
    set domains {}
    set end "no scan input"
    while {1} {
        if {[llength $loads] != 1} {
            set end "[llength $loads] scan loads after [llength $members] flops"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            set end $load
            break
        }
        if {[dict exists $on_chain $load]} {
            set end "[$load getName] again after [llength $members] flops"
            break
        }
        dict set on_chain $load $index
        lappend members $load
        dict set domains [dict get $flop_domain $load] 1
        set loads [scan_loads [[$load findITerm Q] getNet] 0]
    }
    set last [expr {[llength $members] ? [[lindex $members end] getName] : "none"}]
    set ok [expr {$end eq "scan_out\[$index\]" && [dict keys $domains] eq [list $expected] \
        && ![regexp $first_stage_pattern $last]}]
    set clocked [expr {[dict size $domains] ? [join [dict keys $domains] " and "] : "no clock"}]
    check "scan chain $index" $ok "[llength $members] flops on $clocked, $expected planned,\
        ends at $end after $last"
    dict lappend lengths $expected [llength $members]
}

set stitched [dict size $on_chain]
check "scan flops on chains" [expr {$stitched == [llength $scan_flops]}] \
    "$stitched of [llength $scan_flops] scan flops on the $chains chains"
set stitched_spares 0
foreach inst $spare_flops {
    if {[dict exists $on_chain $inst]} {
        incr stitched_spares
    }
}
check "spare registers off the chains" [expr {$stitched_spares == 0}] \
    "$stitched_spares of [llength $spare_flops] spare registers on a chain"
if {$used_file ne ""} {
    set placed_used {}
    foreach inst $used_flops {
        set chain [expr {[dict exists $on_chain $inst] ? "chain [dict get $on_chain $inst]" : "no chain"}]
        lappend placed_used "[$inst getName] on $chain, [dict get $flop_domain $inst]"
    }
    check "used spare registers on chains" \
        [expr {[llength [lsearch -all -inline -glob $placed_used {* on no chain,*}]] == 0}] \
        "[llength $used_flops] of [llength $used] cells in $used_file [join $placed_used {; }]"
}
dict for {domain counts} $lengths {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    check "scan chain lengths on $domain" [expr {$longest - $shortest <= 2}] \
        "[llength $counts] chains of $shortest to $longest flops"
}

finish
