# HAND-OFF VIEWS
# Usage: VIEWS_DB=6_final.odb VIEWS_SPEF=6_final.spef VIEWS_OUT=dir openroad -no_init -exit flow/views.tcl
# Writes the abstract LEF, then reads each corner and mode in a session of its own: with several corners
# loaded, a model gets the slow corner's clock-to-output at the fast corner too, and OpenSTA can't take
# back a mode's constraints to read the next one.
# The Liberty models are written in the functional mode, from the routed layout's extraction at the
# corner's RC (nominal at typ, sign-off's max RC at slow and min RC at fast), with ideal
# clock sources (the block's insertion delay is inside each arc) and without the SDC's driving cell,
# which would otherwise be counted into every arc.
# The SDC of each mode and corner has every port delay as a plain number, from the budget and the mean
# clock arrival at the block's registers at that corner, so it reads without the sign-off tool's sdc.tcl.

set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_libs [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C.lib}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C.lib}
}
set modes {func shift}

foreach name {VIEWS_DB VIEWS_SPEF CONSTRAINTS_DIR} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "MISS   cannot read $name"
        exit 1
    }
}
if {![info exists ::env(VIEWS_SRAMS)] || ![llength $::env(VIEWS_SRAMS)]} {
    puts "MISS   VIEWS_SRAMS names no SRAM"
    exit 1
}
set srams $::env(VIEWS_SRAMS)
file mkdir $::env(VIEWS_OUT)
set design frame_builder

# PARENT SESSION
source [file join [file dirname [info script]] rc_scales.tcl]

# The abstract and the spare list, then one child session for each corner and mode.
if {![info exists ::env(VIEWS_CORNER)]} {
    read_db $::env(VIEWS_DB)
    set lef [file join $::env(VIEWS_OUT) $design.lef]
    write_abstract_lef -bloat_occupied_layers $lef

    # The only TopMetal1 shapes are the supply pins, so the obstruction that the abstract draws over the
    # whole die on that layer is taken out. Otherwise it covers the pins where the chip's TopVia2 lands.
    set handle [open $lef]
    set text [read $handle]
    close $handle
    set at [string first "\n  OBS\n" $text]
    set obstructions [string range $text $at end]
    if {$at < 0 || ![regsub {\n    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+} $obstructions "\n" obstructions]} {
        puts "MISS   no TopMetal1 obstruction found in $lef"
        exit 1
    }
    set handle [open $lef w]
    puts -nonewline $handle "[string range $text 0 [expr {$at - 1}]]$obstructions"
    close $handle

    # SPARE LIST
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_(\d{3})_} [$inst getName] -> number]} {
            set box [$inst getBBox]
            lappend spares [format "%-14s %-18s %10.3f %10.3f %-6s %d" [$inst getName] [[$inst getMaster] getName] \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient] \
                [scan $number %d]]
        }
    }
    if {![llength $spares]} {
        puts "MISS   no spare cell in $::env(VIEWS_DB)"
        exit 1
    }
    set spare_list [file join $::env(VIEWS_OUT) ${design}_spares.txt]
    set handle [open $spare_list w]
    puts $handle "# Spare cells of $design for metal-only changes, from $::env(VIEWS_DB)"
    puts $handle "# Their inputs are tied low and their outputs are open. Locations are lower-left corners in um."
    puts $handle [format "%-14s %-18s %10s %10s %-6s %s" "# instance" cell x y orient set]
    puts $handle [join [lsort $spares] "\n"]
    close $handle
    puts "ok     spare list $spare_list, [llength $spares] cells"

    # CORNER PARASITICS
    # Sign-off's max RC at slow and min RC at fast, handed on beside the nominal SPEF, which serves the
    # typical corner. Each corner's model and SDC are written from its own.
    foreach corner {slow fast} {
        flow_write_corner_spef $::env(VIEWS_SPEF) $corner [file join $::env(VIEWS_OUT) ${design}_$corner.spef]
        puts "ok     $corner parasitics [file join $::env(VIEWS_OUT) ${design}_$corner.spef]"
    }

    foreach corner [dict keys $libraries] {
        foreach mode $modes {
            set ::env(VIEWS_CORNER) $corner
            set ::env(VIEWS_MODE) $mode
            if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} output]} {
                puts $output
                puts "MISS   the $corner $mode views were not written"
                exit 1
            }
            puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(ok|MISS) }] "\n"]
        }
    }
    exit 0
}

# CHILD SESSION
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
lassign [dict get $libraries $corner] cell_lib sram_suffix
read_liberty [file join $platform lib $cell_lib]
foreach sram $srams {
    read_liberty [file join $sram_libs ${sram}_$sram_suffix]
}
read_db $::env(VIEWS_DB)
set corner_spef [file join $::env(VIEWS_OUT) ${design}_$corner.spef]
read_spef [expr {[file exists $corner_spef] ? $corner_spef : $::env(VIEWS_SPEF)}]

# MODE CONSTRAINTS
# The driving cells and port delays are held back while the SDC is read. The model is written without
# the driving cells, and the port delays are set afterwards as numbers.
set driving_cells {}
set port_delays {}
rename set_driving_cell sdc_set_driving_cell
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_driving_cell {args} {
    lappend ::driving_cells $args
}
proc set_input_delay {args} {
    lappend ::port_delays sdc_set_input_delay $args
}
proc set_output_delay {args} {
    lappend ::port_delays sdc_set_output_delay $args
}
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
rename set_driving_cell {}
rename set_input_delay {}
rename set_output_delay {}

# TIMING MODEL
if {$mode eq "func"} {
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    set lib [file join $::env(VIEWS_OUT) ${design}_$corner.lib]
    write_timing_model -library_name ${design}_$corner $lib

    # The model gives the supplies as plain input pins, which a chip netlist does not connect. They
    # become primary power and ground pins at the corner's voltage.
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {\n  nom_voltage *: *([0-9.]+);\n} $text -> voltage]} {
        puts "MISS   no nom_voltage in $lib"
        exit 1
    }
    regsub {\n  nom_voltage[^\n]*\n} $text "&  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
    foreach {net kind} {VDD primary_power VSS primary_ground} {
        set pin "\n    pin(\"$net\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
        set at [string first $pin $text]
        if {$at < 0} {
            puts "MISS   no $net pin in $lib"
            exit 1
        }
        set text [string replace $text $at [expr {$at + [string length $pin] - 1}] \
            "\n    pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $kind;\n    \}\n"]
    }
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
    unset_clock_latency -source [all_clocks]
    puts "ok     $corner timing model $lib"
}

# PORT MODEL
foreach arguments $driving_cells {
    sdc_set_driving_cell {*}$arguments
}
set means {}
foreach clock [all_clocks] {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0} {
        puts "MISS   $corner $mode: [get_name $clock] reaches no register through a built tree"
        exit 1
    }
    dict set means [get_name $clock] $mean
}
puts "ok     $corner $mode mean clock arrival [join [lmap {clock mean} $means {format "%s %.4f ns" $clock $mean}] {, }]"

# Each -reference_pin comes from at_mean_arrival, so the pin's latency is replaced by the mean of the
# delay's clock. The latency of a reference pin moves an input's arrival later and an output's required
# time later, so the mean is added to an input delay and taken off an output delay. The delay is the
# first word that is neither an option nor an option's value.
foreach {command arguments} $port_delays {
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0} {
        set arguments [lreplace $arguments $at [expr {$at + 1}]]
        set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
        if {![dict exists $means $clock]} {
            puts "MISS   $corner $mode: a delay with a reference pin has no clock ($arguments)"
            exit 1
        }
        set index 0
        while {$index < [llength $arguments]} {
            set word [lindex $arguments $index]
            if {[string is double -strict $word]} {
                break
            }
            incr index [expr {$word eq "-clock" ? 2 : 1}]
        }
        if {$index >= [llength $arguments]} {
            puts "MISS   $corner $mode: no delay value in $arguments"
            exit 1
        }
        set sign [expr {$command eq "sdc_set_input_delay" ? 1 : -1}]
        lset arguments $index [expr {$word + $sign * [dict get $means $clock]}]
    }
    $command {*}$arguments
}

# The mode's set_propagated_clock is kept: the numbers count from the edge at the clock port, and the
# netlist's own tree brings the latency to each register.
set sdc [file join $::env(VIEWS_OUT) ${design}_${mode}_$corner.sdc]
write_sdc -no_timestamp -digits 4 $sdc
puts "ok     $corner $mode constraints $sdc"
