# Usage: BREAK_DB_IN=6_final.odb BREAK_DB_OUT=copy.odb openroad -no_init -exit scripts/break_spares.tcl
# Writes a copy without one spare set: the lowest-numbered set that is the only one within SPARE_REACH
# um of some register, so that the spare check must miss the coverage of that register.
read_db $::env(BREAK_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(SPARE_REACH)

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# SETS AND REGISTERS
set members {}
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d{3})_} [$inst getName] -> number]} {
        dict lappend members $number $inst
    } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend registers $inst
    }
}
if {![dict size $members] || ![llength $registers]} {
    utl::error FLW 950 "[dict size $members] spare sets and [llength $registers] registers in $::env(BREAK_DB_IN)."
}

# The farthest cell of a set, in Manhattan distance, from the extremes of x + y and x - y.
set extremes {}
dict for {number insts} $members {
    set sums {}
    set differences {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend sums [expr {$x + $y}]
        lappend differences [expr {$x - $y}]
    }
    dict set extremes $number [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}

# SOLE SETS
set sole {}
foreach inst $registers {
    lassign [centre $inst] x y
    set in_reach {}
    dict for {number extreme} $extremes {
        lassign $extreme sum_min sum_max difference_min difference_max
        set distance [expr {max($x + $y - $sum_min, $sum_max - $x - $y, $x - $y - $difference_min, \
            $difference_max - $x + $y)}]
        if {$distance <= $reach} {
            lappend in_reach $number
        }
    }
    if {[llength $in_reach] == 1} {
        dict lappend sole [lindex $in_reach 0] [$inst getName]
    }
}
if {![dict size $sole]} {
    utl::error FLW 951 "Every register has two spare sets or none within $reach um."
}
set number [lindex [lsort [dict keys $sole]] 0]
set alone [dict get $sole $number]
utl::report "Spare set spare_$number removed, the only one within $reach um of [llength $alone] registers\
    ([join [lrange $alone 0 2] {, }])"

# REMOVAL
# Do-not-touch is taken off the tie nets first, since a pin of such a net cannot be disconnected.
set nets {}
foreach inst [dict get $members $number] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_${number}_* [$net getName]]} {
            dict set nets [$net getName] $net
            $net setDoNotTouch 0
        }
    }
}
foreach inst [dict get $members $number] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
dict for {name net} $nets {
    odb::dbNet_destroy $net
}
write_db $::env(BREAK_DB_OUT)
