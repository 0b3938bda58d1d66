# Usage: SEAM_DB_IN=3_place.odb SEAM_DB_OUT=closed.odb openroad -no_init -exit scripts/close_seams.tcl
# A broken copy for the floorplan check: every macro whose south edge stands less than 3 um above
# another macro's north edge, across a seam between back-to-back rows, is moved down onto it.
read_db $::env(SEAM_DB_IN)
set block [ord::get_db_block]
set close [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
set moved 0
foreach upper $macros {
    set ub [$upper getBBox]
    foreach lower $macros {
        set lb [$lower getBBox]
        if {$lower eq $upper || [$lb xMax] <= [$ub xMin] || [$ub xMax] <= [$lb xMin]} {
            continue
        }
        set seam [expr {[$ub yMin] - [$lb yMax]}]
        if {$seam > 0 && $seam < $close} {
            lassign [$upper getLocation] x y
            $upper setPlacementStatus PLACED
            $upper setLocation $x [expr {$y - $seam}]
            $upper setPlacementStatus FIRM
            incr moved
            break
        }
    }
}
if {$moved == 0} {
    error "no seam to close"
}
puts "closed $moved seams"
write_db $::env(SEAM_DB_OUT)
