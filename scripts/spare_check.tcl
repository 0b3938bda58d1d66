# Usage: CHECK_DB=6_final.odb [CHECK_USED=eco2_spares_used.txt] openroad -no_init -exit scripts/spare_check.tcl
# SPARE_SET, SPARE_TIE, SPARE_TIE_FANOUT and SPARE_REACH are read from the environment, as flow/Makefile
# exports them. Set NNN holds spare_NNN_KK, of master KK of SPARE_SET, and its ties spare_NNN_tieJ.
# CHECK_USED (else eco2_spares_used.txt beside CHECK_DB) lists the spare cells that a metal-only ECO
# connected, one a line as instance, master and role, tab-separated. Those cells are held to none of the
# rules of an unused spare, a set that holds one is no longer whole, and the coverage that the whole sets
# leave is stated rather than required.

# RESULTS
set checked 0
set missed 0

proc check {item ok detail} {
    set detail [string trimright $detail]
    incr ::checked
    if {$ok} {
        puts [format "ok     %-30s %s" $item $detail]
    } else {
        incr ::missed
        puts [format "MISS   %-30s %s" $item $detail]
    }
}

proc finish {} {
    puts "SPARE CHECK: $::checked checked, $::missed missed"
    exit [expr {$::missed > 0}]
}

proc first {names} {
    return [join [lrange $names 0 4] {, }]
}

# SETTINGS
foreach name {SPARE_SET SPARE_TIE SPARE_TIE_FANOUT SPARE_REACH} {
    if {![info exists env($name)] || [string trim $env($name)] eq ""} {
        check "setting $name" 0 unset
    }
}
if {$missed} {
    finish
}
set spare_set $env(SPARE_SET)
set tie_master_name $env(SPARE_TIE)
set tie_fanout $env(SPARE_TIE_FANOUT)
set reach $env(SPARE_REACH)
if {![string is integer -strict $tie_fanout] || $tie_fanout < 1} {
    check "setting SPARE_TIE_FANOUT" 0 $tie_fanout
}
if {![string is double -strict $reach] || $reach <= 0} {
    check "setting SPARE_REACH" 0 $reach
}
if {$missed} {
    finish
}

# DATABASE
if {![info exists env(CHECK_DB)] || ![file readable $env(CHECK_DB)]} {
    check "input CHECK_DB" 0 "cannot read [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : {(unset)}}]"
    finish
}
if {[catch {read_db $env(CHECK_DB)} message]} {
    check "input CHECK_DB" 0 "cannot read $env(CHECK_DB): $message"
    finish
}
puts "Layout $env(CHECK_DB), reach $reach um, tie fanout $tie_fanout"
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# USED SPARES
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
            lassign [split $line "\t"] name master role
            dict set used $name [list $master $role]
        }
    }
    close $stream
    if {![dict size $used]} {
        check "input CHECK_USED" 0 "$used_file lists no cell"
        finish
    }
    puts "Used spares from $used_file"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc signal_pin {iterm direction} {
    set mterm [$iterm getMTerm]
    return [expr {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction}]
}

# MASTERS OF A SET
set masters {}
set inputs 0
foreach name $spare_set {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        check "setting SPARE_SET" 0 "no master $name"
        finish
    }
    lappend masters $master
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
}
if {[$db findMaster $tie_master_name] eq "NULL"} {
    check "setting SPARE_TIE" 0 "no master $tie_master_name"
    finish
}
set ties_per_set [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
set tie_indices {}
for {set index 0} {$index < $ties_per_set} {incr index} {
    lappend tie_indices $index
}

# INSTANCES
set registers {}
set cells {}
set ties {}
set strays {}
set used_registers 0
set spare_insts {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    if {![string match spare_* $name]} {
        if {[string match sg13g2_sdf* [$master getName]]} {
            lappend registers $inst
        }
        continue
    }
    if {[dict exists $used $name] && [string match sg13g2_sdf* [$master getName]]} {
        lappend registers $inst
        incr used_registers
    }
    lappend spare_insts $inst
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^spare_(\d{3})_(\d{2})$} $name -> number index]} {
        dict set cells $number [scan $index %d] $inst
    } elseif {[regexp {^spare_(\d{3})_tie(\d+)$} $name -> number index]} {
        dict set ties $number [scan $index %d] $inst
    } else {
        lappend strays $name
    }
}
set sets [lsort -unique [concat [dict keys $cells] [dict keys $ties]]]
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
check "spares present" [expr {[llength $sets] > 0}] [format \
    "%d sets, %d cells, %.1f um2, %.2f %% of %.0f um2 of standard cells" [llength $sets] [llength $spare_insts] \
    $spare_area $share $cell_area]
if {[dict size $used]} {
    check "registers of the function" [expr {[llength $registers] > 0}] \
        "[llength $registers] sg13g2_sdf* other than unused spares, $used_registers of them used spares"
} else {
    check "registers of the function" [expr {[llength $registers] > 0}] \
        "[llength $registers] sg13g2_sdf* outside the spares"
}
if {![llength $sets] || ![llength $registers]} {
    finish
}

# SET CONTENTS
set complete {}
set faults {}
foreach number $sets {
    set fault {}
    set members [expr {[dict exists $cells $number] ? [dict get $cells $number] : {}}]
    for {set index 0} {$index < [llength $masters]} {incr index} {
        set expected [[lindex $masters $index] getName]
        if {![dict exists $members $index]} {
            lappend fault "no cell $index"
        } elseif {[[[dict get $members $index] getMaster] getName] ne $expected} {
            lappend fault "cell $index is [[[dict get $members $index] getMaster] getName], $expected expected"
        }
    }
    foreach index [dict keys $members] {
        if {$index >= [llength $masters]} {
            lappend fault "extra cell $index"
        }
    }
    set set_ties [expr {[dict exists $ties $number] ? [dict get $ties $number] : {}}]
    if {[lsort -integer [dict keys $set_ties]] ne $tie_indices} {
        lappend fault "ties [lsort -integer [dict keys $set_ties]], $ties_per_set expected"
    }
    dict for {index inst} $set_ties {
        if {[[$inst getMaster] getName] ne $tie_master_name} {
            lappend fault "tie $index is [[$inst getMaster] getName]"
        }
    }
    if {[llength $fault]} {
        lappend faults "spare_$number: [join $fault {, }]"
    } else {
        lappend complete $number
    }
}
check "set contents" [expr {![llength $faults]}] \
    "[llength $complete] of [llength $sets] sets with the [llength $masters] cells of SPARE_SET and $ties_per_set ties\
    [first $faults]"
check "no stray spares" [expr {![llength $strays]}] \
    "[llength $strays] spare_* instances outside the sets [first $strays]"

# USED CELLS
# Each listed cell must be a spare of the master listed and must carry the change: an input off its set's
# tie nets, or an output with a load. A set with a used cell is no longer whole.
proc on_ties {inst number} {
    foreach iterm [$inst getITerms] {
        if {[signal_pin $iterm INPUT] && ([$iterm getNet] eq "NULL" \
                || ![string match spare_${number}_lo* [[$iterm getNet] getName]])} {
            return 0
        }
        if {[signal_pin $iterm OUTPUT] && [$iterm getNet] ne "NULL" \
                && ([llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]])} {
            return 0
        }
    }
    return 1
}

set used_sets {}
if {[dict size $used]} {
    set faults {}
    dict for {name entry} $used {
        lassign $entry master role
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^spare_(\d{3})_\d{2}$} $name -> number]} {
            lappend faults "$name is no spare cell"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "$name is [[$inst getMaster] getName], listed as $master"
        } elseif {[on_ties $inst $number]} {
            lappend faults "$name is still tied and unloaded"
        }
        dict lappend used_sets $number $name
        puts [format "used   %-14s %-18s %s" $name [[$inst getMaster] getName] $role]
    }
    set sets_used [lmap number [lsort [dict keys $used_sets]] {
        format "spare_%s (%d)" $number [llength [dict get $used_sets $number]]}]
    check "used spares" [expr {![llength $faults]}] \
        "[dict size $used] cells as listed, in [join $sets_used {, }] [first $faults]"
    set whole {}
    foreach number $complete {
        if {![dict exists $used_sets $number]} {
            lappend whole $number
        }
    }
    set complete $whole
}

# COVERAGE
# The farthest cell of a set from a point, in Manhattan distance, is found from the extremes of x + y and
# x - y over the set's cells.
set extremes {}
foreach number $complete {
    set sums {}
    set differences {}
    foreach inst [concat [dict values [dict get $cells $number]] [dict values [dict get $ties $number]]] {
        lassign [centre $inst] x y
        lappend sums [expr {$x + $y}]
        lappend differences [expr {$x - $y}]
    }
    lappend extremes [list $number [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
set worst -1.0
set worst_register ""
set outside {}
foreach inst $registers {
    lassign [centre $inst] x y
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    set nearest 1e12
    foreach entry $extremes {
        lassign $entry number sum_min sum_max difference_min difference_max
        set distance [expr {max($sum - $sum_min, $sum_max - $sum, $difference - $difference_min, \
            $difference_max - $difference)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_register [$inst getName]
    }
    if {$nearest > $reach} {
        lappend outside [format "%s %.1f um" [$inst getName] $nearest]
    }
}
if {[dict size $used]} {
    puts [format "INFO   %-30s %s" "coverage left" [format \
        "%d whole unused sets, %d of %d registers have none within %s um, worst %.1f um (%s)" \
        [llength $complete] [llength $outside] [llength $registers] $reach $worst $worst_register]]
    for {set index 0} {$index < [llength $outside]} {incr index 6} {
        puts "INFO     [join [lrange $outside $index [expr {$index + 5}]] {, }]"
    }
} else {
    check "register coverage" [expr {[llength $complete] && ![llength $outside]}] [format \
        "%d registers, worst %.1f um from a whole set (%s), %d beyond %s um %s" [llength $registers] $worst \
        $worst_register [llength $outside] $reach [first $outside]]
}

# TIES
set tie_nets {}
set tied 0
set faults {}
dict for {number members} $cells {
    dict for {index inst} $members {
        if {[dict exists $used [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![signal_pin $iterm INPUT]} {
                continue
            }
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "$pin unconnected"
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other getIoType] in {OUTPUT INOUT}} {
                    lappend drivers [$other getInst]
                }
            }
            if {[llength [$net getBTerms]] || [llength $drivers] != 1 \
                    || [[[lindex $drivers 0] getMaster] getName] ne $tie_master_name} {
                lappend faults "$pin on [$net getName]"
                continue
            }
            incr tied
            dict set tie_nets [$net getName] $net
        }
    }
}
set heaviest 0
dict for {name net} $tie_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            incr loads
        }
    }
    set heaviest [expr {max($heaviest, $loads)}]
    if {$loads > $tie_fanout} {
        lappend faults "[$net getName] has $loads loads"
    }
}
set unused_label [expr {[dict size $used] ? " of unused cells" : ""}]
check "spare inputs tied" [expr {$tied && ![llength $faults]}] \
    "$tied inputs$unused_label on [dict size $tie_nets] $tie_master_name nets, up to $heaviest loads each (limit\
    $tie_fanout) [first $faults]"

set outputs 0
set driving {}
dict for {number members} $cells {
    dict for {index inst} $members {
        if {[dict exists $used [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![signal_pin $iterm OUTPUT]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                lappend driving "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
            }
        }
    }
}
check "spare outputs unused" [expr {$outputs && ![llength $driving]}] \
    "$outputs outputs$unused_label, [llength $driving] drive something [first $driving]"

# PLACEMENT AND DO-NOT-TOUCH
set loose {}
set open_ties {}
foreach inst $spare_insts {
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
        lappend loose "[$inst getName] [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? {} : { touchable}}]"
    }
}
dict for {number members} $ties {
    dict for {index inst} $members {
        foreach iterm [$inst getITerms] {
            if {![signal_pin $iterm OUTPUT]} {
                continue
            }
            if {[$iterm getNet] eq "NULL" && [dict exists $used_sets $number]} {
                lappend open_ties [$inst getName]
            } elseif {[$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName] without output net"
            } elseif {![[$iterm getNet] isDoNotTouch]} {
                lappend loose "[[$iterm getNet] getName] touchable"
            }
        }
    }
}
# A tie whose loads all went to the ECO is left with its output open, so it has no net to hold.
set open_label [expr {[llength $open_ties] ? ", [llength $open_ties] ties of used sets left open [first $open_ties]" : ""}]
check "spares FIRM and do-not-touch" [expr {![llength $loose]}] \
    "[llength $spare_insts] instances and their tie nets, [llength $loose] not [first $loose]$open_label"

finish
