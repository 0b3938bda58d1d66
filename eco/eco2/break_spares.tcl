# Usage: BREAK_DB_IN=6_final.odb BREAK_DB_OUT=copy.odb BREAK_USED=eco2_spares_used.txt \
#     openroad -no_init -exit eco/eco2/break_spares.tcl
# Writes a copy of the ECO layout in which one input of an unused spare cell leaves its tie for a net of
# the function: the output of the register nearest to it. The spare check must miss its tie.
read_db $::env(BREAK_DB_IN)
set block [ord::get_db_block]

set used {}
set stream [open $::env(BREAK_USED)]
foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne ""} {
        lappend used [lindex [split $line "\t"] 0]
    }
}
close $stream

# SPARE CELL
# The first cell, by name, of the lowest-numbered set that the ECO left whole.
set touched_sets {}
foreach name $used {
    if {[regexp {^spare_(\d{3})_} $name -> number]} {
        dict set touched_sets $number 1
    }
}
set spare NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[regexp {^spare_(\d{3})_\d{2}$} [$inst getName] -> number] && ![dict exists $touched_sets $number]} {
        set spare $inst
        break
    }
}
if {$spare eq "NULL"} {
    utl::error FLW 960 "No spare cell of a whole set in $::env(BREAK_DB_IN)."
}
set input NULL
foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
        set input $iterm
        break
    }
}

# NET OF THE FUNCTION
set box [$spare getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set nearest NULL
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set other [$inst getBBox]
    set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
        set nearest $inst
        set best $distance
    }
}
set net [[$nearest findITerm Q] getNet]

# RECONNECTION
# Do-not-touch is taken off the cell and its tie net for the move, since a pin of such a net cannot be
# moved, and set again after it.
set tie_net [$input getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$input disconnect
$input connect $net
$tie_net setDoNotTouch 1
$spare setDoNotTouch 1
utl::report "[$spare getName]/[[$input getMTerm] getName] moved to [$net getName], the output of [$nearest getName]"
write_db $::env(BREAK_DB_OUT)
