proc miss {message} {
    puts "MISS   $message"
    exit 1
}

proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

# Properties come in the user's units (ns), the methods of a path end in seconds.
proc slack {end} {
    format %.6f [get_property $end slack]
}

proc ff {farads} {
    format %.4f [expr {$farads * 1e15}]
}

foreach name {WORST_DB WORST_SDC WORST_SPEF WORST_ENDPOINTS WORST_OUT CORNERS PLATFORM LAYER_PARASITICS_FILE} {
    if {![info exists env($name)] || $env($name) eq ""} {
        miss "$name is not set"
    }
}
foreach name {WORST_DB WORST_SDC WORST_SPEF WORST_ENDPOINTS} {
    if {![file readable $env($name)]} {
        miss "cannot read $env($name)"
    }
}
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]

# LIBRARIES
# The platform's cell library and the level's SRAM views at each corner of the flow, as its final
# report reads them. The slow corner is the one reported.
set cell_libraries {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
if {"slow" ni $env(CORNERS)} {
    miss "the flow has no slow corner (CORNERS is $env(CORNERS))"
}
define_corners {*}$env(CORNERS)
foreach corner $env(CORNERS) {
    read_liberty -corner $corner [file join $flow_home platforms $env(PLATFORM) lib [dict get $cell_libraries $corner]]
    set key ADDITIONAL_[string toupper $corner]_LIBS
    if {[info exists env($key)]} {
        foreach library $env($key) {
            read_liberty -corner $corner $library
        }
    }
}

# DESIGN
read_db $env(WORST_DB)
read_sdc $env(WORST_SDC)
source $env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef $env(WORST_SPEF)

set out [open $env(WORST_OUT) w]
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
puts $out "worst\t[slack $worst]\t[get_full_name [get_property $worst endpoint]]"

# ENDPOINTS
proc pin_or_port {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        miss "$name is not in $::env(WORST_DB)"
    }
    return $object
}

set stream [open $env(WORST_ENDPOINTS)]
set endpoints [lsearch -all -inline -not [split [read $stream] "\n"] ""]
close $stream
foreach name $endpoints {
    set ends [find_timing_paths -to [pin_or_port $name] -path_delay max -corner slow -group_path_count 1]
    if {![llength $ends]} {
        miss "no setup path ends at $name at the slow corner"
    }
    set end [lindex $ends 0]
    foreach other $ends {
        if {[get_property $other slack] < [get_property $end slack]} {
            set end $other
        }
    }
    puts $out "slack\t$name\t[slack $end]\t[get_full_name [get_property $end startpoint]]"
}

# WORST PATH IN DETAIL
# The first endpoint's path, or the one through the pins in WORST_THROUGH, so that a second session on
# other parasitics follows the same cells.
set target [pin_or_port [lindex $endpoints 0]]
if {[info exists env(WORST_THROUGH)] && $env(WORST_THROUGH) ne ""} {
    set stream [open $env(WORST_THROUGH)]
    set through {}
    foreach name [lsearch -all -inline -not [split [read $stream] "\n"] ""] {
        lappend through -through [pin_or_port $name]
    }
    close $stream
    set ends [find_timing_paths {*}$through -to $target -path_delay max -corner slow -group_path_count 1]
} else {
    set ends [find_timing_paths -to $target -path_delay max -corner slow -group_path_count 1]
}
if {![llength $ends]} {
    miss "no path to [lindex $endpoints 0] for the detail"
}
set end [lindex $ends 0]
set scene [sta::find_scene slow]
foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [format %.6f [get_property $point arrival]]
    if {[$pin is_top_level_port]} {
        set cell port
        set driver [expr {[get_property $pin direction] eq "input"}]
    } else {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set driver [expr {[get_property $pin direction] eq "output"}]
    }
    if {$driver} {
        set net [get_nets -of_objects $pin]
        puts $out "point\t$name\t$arrival\t$cell\t[get_full_name $net]\t[ff [$net wire_capacitance $scene max]]\t[ff [$net pin_capacitance $scene max]]"
    } else {
        puts $out "point\t$name\t$arrival\t$cell"
    }
}
puts $out "path\t[slack $end]\t[ns [$end data_arrival_time]]\t[ns [$end data_required_time]]"
puts $out "end"
close $out
