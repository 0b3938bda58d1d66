# The outline of each spare set, in um, for the routed picture.
# Usage: SPARE_BOXES_DB=6_final.odb SPARE_BOXES_OUT=file openroad -no_init -exit flow/spare_boxes.tcl
read_db $::env(SPARE_BOXES_DB)
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> set]} {
        set box [$inst getBBox]
        set now [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $boxes $set]} {
            lassign [dict get $boxes $set] x0 y0 x1 y1
            set now [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set boxes $set $now
    }
}
if {![dict size $boxes]} {
    puts "MISS   no spare set in $::env(SPARE_BOXES_DB)"
    exit 1
}
set stream [open $::env(SPARE_BOXES_OUT) w]
dict for {set box} $boxes {
    puts $stream [join [lmap value $box {ord::dbu_to_microns $value}] " "]
}
close $stream
puts "ok     [dict size $boxes] spare sets in $::env(SPARE_BOXES_OUT)"
