# Usage: SNAPSHOT_DB=6_final.odb SNAPSHOT_USED=eco2_spares_used.txt SNAPSHOT_NETS=eco2_nets.txt \
#     SNAPSHOT_OUT=file openroad -no_init -exit eco/eco2/snapshot.tcl
# Writes the marks of the ECO picture, one a line as kind and box in um: set (a spare set that the ECO
# left whole), partial (a set that gave cells), used (a used cell), and new or changed (a routed segment
# of such a net in eco2_nets.txt).
read_db $::env(SNAPSHOT_DB)
set block [ord::get_db_block]

proc um {values} {
    return [join [lmap value $values {format %.3f [ord::dbu_to_microns $value]}] " "]
}

proc fail {message} {
    puts "MISS   $message"
    exit 1
}

# LISTS OF THE ECO
set used {}
if {[catch {open $::env(SNAPSHOT_USED)} stream]} {
    fail "cannot read $::env(SNAPSHOT_USED)"
}
foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne ""} {
        dict set used [lindex [split $line "\t"] 0] 1
    }
}
close $stream
set kinds {}
if {[catch {open $::env(SNAPSHOT_NETS)} stream]} {
    fail "cannot read $::env(SNAPSHOT_NETS)"
}
foreach line [split [read $stream] "\n"] {
    lassign [split $line "\t"] name kind
    if {$kind in {new changed}} {
        dict set kinds $name $kind
    }
}
close $stream
set out [open $::env(SNAPSHOT_OUT) w]

# SPARE SETS AND USED CELLS
set outlines {}
set given {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> number]} {
        continue
    }
    set box [$inst getBBox]
    set now [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $outlines $number]} {
        lassign [dict get $outlines $number] x0 y0 x1 y1
        set now [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set outlines $number $now
    if {[dict exists $used [$inst getName]]} {
        dict set given $number 1
        puts $out "used [um [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
}
dict for {number outline} $outlines {
    puts $out "[expr {[dict exists $given $number] ? {partial} : {set}}] [um $outline]"
}

# ROUTED SEGMENTS
# Each path of a wire joins its points in order on one layer; a via moves the next point to another.
# A listed net without a wire is named in the report and left out of the picture.
set decoder [odb::dbWireDecoder]
set segments 0
set unwired {}
dict for {name kind} $kinds {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "net $name of $::env(SNAPSHOT_NETS) is not in $::env(SNAPSHOT_DB)"
    }
    if {[$net getWire] eq "NULL"} {
        lappend unwired $name
        continue
    }
    $decoder begin [$net getWire]
    set last {}
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                lassign $last x0 y0
                lassign $point x1 y1
                puts $out "$kind [um [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] \
                    [expr {max($y0, $y1)}]]]"
                incr segments
            }
            set last $point
        }
    }
}
close $out
puts "ok     [dict size $used] used cells, [dict size $outlines] spare sets ([dict size $given] gave cells),\
    [dict size $kinds] new and changed nets in $segments routed segments, in $::env(SNAPSHOT_OUT)"
if {[llength $unwired]} {
    puts "INFO   [llength $unwired] listed nets without a wire: [join $unwired {, }]"
}
