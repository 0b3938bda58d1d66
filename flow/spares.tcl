# SPARE CELLS
# After global placement and the scan chains, sets of spare cells are placed so that every register of
# the function has a whole set within SPARE_REACH um (Manhattan, centre to centre), for a later fix on
# the metal and via layers alone. A set holds the cells of SPARE_SET; each input is tied low through the
# set's own tie cells (SPARE_TIE, at most SPARE_TIE_FANOUT inputs each) and every output is left
# unconnected. Spares are FIRM and do-not-touch, as are their tie nets, so no later stage (placement
# legalization, repair, clock tree, hold repair, the ECO) moves, sizes, removes or buffers through them.
# Set NNN holds spare_NNN_KK (KK the index in SPARE_SET) and the ties spare_NNN_tieJ on nets spare_NNN_loJ.
#
# Registers and rows are found by query: the registers are the scan flops (sg13g2_sdf*) that are not
# spares; a set's centre comes from flow/spare_centres.py, a greedy cover of the registers with
# SPARE_COVER um, which leaves room inside SPARE_REACH for the set's own width and for the registers'
# later moves in legalization. The cells of a set stand in SPARE_ROWS abutting rows at the nearest free
# place, on legal sites, clear of each other set.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend registers $inst
    }
}
if {![llength $registers]} {
    utl::error FLW 940 "Spare cells: no register found."
}
set register_file [file join $::env(OBJECTS_DIR) spare_registers.txt]
set stream [open $register_file w]
foreach inst $registers {
    set box [$inst getBBox]
    puts $stream [format "%.3f %.3f" [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $stream

# CENTRES
set centres {}
foreach line [split [exec python3 $::env(FLOW_DIR)/spare_centres.py $register_file $::env(SPARE_COVER)] "\n"] {
    if {[llength $line] == 2} {
        lappend centres [list [expr {round([lindex $line 0] * $dbu)}] [expr {round([lindex $line 1] * $dbu)}]]
    }
}
utl::report "Spare cells: [llength $registers] registers, [llength $centres] sets within $::env(SPARE_COVER) um of a set centre"

# MASTERS
# The cells of one set are shared over SPARE_ROWS rows, the widest first into the row with least width.
set masters {}
foreach name $::env(SPARE_SET) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 941 "Spare cells: no master $name."
    }
    lappend masters $master
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
    }
}
set inputs 0
foreach master $masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
}
set ties [expr {($inputs + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]

set rows_wanted $::env(SPARE_ROWS)
set row_cells [lrepeat $rows_wanted {}]
set row_width [lrepeat $rows_wanted 0]
set members {}
for {set index 0} {$index < [llength $masters]} {incr index} {
    lappend members [list $index [lindex $masters $index]]
}
for {set tie 0} {$tie < $ties} {incr tie} {
    lappend members [list tie$tie $tie_master]
}
foreach member [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $members] {
    set least 0
    for {set row 1} {$row < $rows_wanted} {incr row} {
        if {[lindex $row_width $row] < [lindex $row_width $least]} {
            set least $row
        }
    }
    lset row_cells $least [concat [lindex $row_cells $least] [list $member]]
    lset row_width $least [expr {[lindex $row_width $least] + [[lindex $member 1] getWidth]}]
}
set set_width [tcl::mathfunc::max {*}$row_width]

# ROWS
# Row segments by their lower edge. A set takes rows_wanted segments stacked without a gap, each
# holding the set's span.
set rows_at {}
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] $row
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
}
set row_levels [lsort -integer [dict keys $rows_at]]

proc spare_row_holding {rows_at y x0 x1} {
    if {![dict exists $rows_at $y]} {
        return NULL
    }
    foreach row [dict get $rows_at $y] {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && $x1 <= [$box xMax]} {
            return $row
        }
    }
    return NULL
}

# Taken spans, by row level: fixed instances (macros lie outside the rows already) and placed sets.
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc spare_free {taken y x0 x1} {
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 0
        }
    }
    return 1
}

# PLACEMENT
# From the centre, the lowest row level of the set is tried nearest first, and for each, the left edge
# at growing offsets to either side, on the site grid of the row.
set core [$block getCoreArea]
set set_number 0
set spare_insts {}
set spare_nets {}
set placed_cells 0
set area 0.0
foreach centre $centres {
    lassign $centre cx cy
    set base_levels [lsort -command [list apply {{cy a b} {
        expr {abs($a - $cy) < abs($b - $cy) ? -1 : abs($a - $cy) > abs($b - $cy) ? 1 : $a - $b}}} \
        [expr {$cy - $rows_wanted * $row_height / 2}]] $row_levels]
    set found ""
    foreach level $base_levels {
        set x_mid [expr {$cx - $set_width / 2}]
        for {set step 0} {$step < 400 && $found eq ""} {incr step} {
            set offset [expr {(($step + 1) / 2) * ($step % 2 ? 1 : -1) * 4 * $site_width}]
            set fits 1
            set rows {}
            for {set row 0} {$row < $rows_wanted && $fits} {incr row} {
                set y [expr {$level + $row * $row_height}]
                set segment [spare_row_holding $rows_at $y [expr {$x_mid + $offset}] \
                    [expr {$x_mid + $offset + $set_width}]]
                if {$segment eq "NULL"} {
                    set fits 0
                    break
                }
                set origin [[$segment getBBox] xMin]
                set x0 [expr {$origin + (($x_mid + $offset - $origin) / $site_width) * $site_width}]
                set x1 [expr {$x0 + [lindex $row_width $row]}]
                if {[spare_row_holding $rows_at $y $x0 $x1] eq "NULL" || ![spare_free $taken $y $x0 $x1]} {
                    set fits 0
                    break
                }
                lappend rows [list $segment $y $x0]
            }
            if {$fits} {
                set found $rows
            }
        }
        if {$found ne ""} {
            break
        }
    }
    if {$found eq ""} {
        utl::error FLW 942 "Spare cells: no room for set $set_number near ([spare_um $cx], [spare_um $cy]) um."
    }

    # CELLS AND TIES
    set prefix [format "spare_%03d" $set_number]
    set tie_nets {}
    for {set tie 0} {$tie < $ties} {incr tie} {
        lappend tie_nets [odb::dbNet_create $block ${prefix}_lo$tie]
    }
    set pending_inputs {}
    set set_insts {}
    for {set row 0} {$row < $rows_wanted} {incr row} {
        lassign [lindex $found $row] segment y x
        dict lappend taken $y [list $x [expr {$x + [lindex $row_width $row]}]]
        foreach member [lindex $row_cells $row] {
            lassign $member key master
            set name [expr {[string match tie* $key] ? "${prefix}_$key" : [format "%s_%02d" $prefix $key]}]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$segment getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend set_insts $inst
            set x [expr {$x + [$master getWidth]}]
            incr placed_cells
            set area [expr {$area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
            if {[string match tie* $key]} {
                [$inst findITerm $tie_pin] connect [lindex $tie_nets [string range $key 3 end]]
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    lappend pending_inputs $iterm
                }
            }
        }
    }
    set count 0
    foreach iterm $pending_inputs {
        $iterm connect [lindex $tie_nets [expr {$count / $::env(SPARE_TIE_FANOUT)}]]
        incr count
    }
    lappend spare_insts {*}$set_insts
    lappend spare_nets {*}$tie_nets
    set first [lindex $found 0]
    utl::report [format "Spare set %s at (%.2f, %.2f) um, centre (%.2f, %.2f) um" $prefix \
        [spare_um [lindex $first 2]] [spare_um [lindex $first 1]] [spare_um $cx] [spare_um $cy]]
    incr set_number
}
# Marked only now: a do-not-touch instance or net is neither connected nor given its supplies.
global_connect
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
utl::report [format "Spare cells: %d sets, %d cells (%d inputs tied by %d %s each), %.1f um2" \
    $set_number $placed_cells $inputs $ties $::env(SPARE_TIE) $area]
