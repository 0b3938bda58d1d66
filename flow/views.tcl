# HAND-OFF VIEWS
# Usage: VIEWS_DB=6_final.odb VIEWS_SPEF=6_final.spef VIEWS_OUT=dir openroad -no_init -exit flow/views.tcl
# Writes the abstract LEF, and a Liberty timing model for each corner, each in a session of its own: with
# several corners loaded, a model gets the slow corner's clock-to-output at the fast corner too.
# The models are written in the functional mode, from the routed layout's extraction, with ideal
# clock sources (the block's insertion delay is inside each arc) and without the SDC's driving cell,
# which would otherwise be counted into every arc.

set project [file normalize [file join [file dirname [info script]] ..]]
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_libs [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C.lib}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C.lib}
}
set srams {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

foreach name {VIEWS_DB VIEWS_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "MISS   cannot read $name"
        exit 1
    }
}
file mkdir $::env(VIEWS_OUT)
set design frame_builder

# PARENT SESSION
# The abstract, then one child session for each corner.
if {![info exists ::env(VIEWS_CORNER)]} {
    read_db $::env(VIEWS_DB)
    write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_OUT) $design.lef]
    foreach corner [dict keys $libraries] {
        set ::env(VIEWS_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} output]} {
            puts $output
            puts "MISS   the $corner timing model was not written"
            exit 1
        }
        puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(ok|MISS) }] "\n"]
    }
    exit 0
}

# CHILD SESSION
set corner $::env(VIEWS_CORNER)
lassign [dict get $libraries $corner] cell_lib sram_suffix
read_liberty [file join $platform lib $cell_lib]
foreach sram $srams {
    read_liberty [file join $sram_libs ${sram}_$sram_suffix]
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The SDC's driving cell models the chip's drivers, which the chip's own timing puts at each port.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [file join $project constraints func.sdc]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set lib [file join $::env(VIEWS_OUT) ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner $lib
puts "ok     $corner timing model $lib"
