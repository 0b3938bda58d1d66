proc miss {message} {
    puts "MISS   $message"
    exit 1
}

# Properties come in the user's units (ns).
proc slack {end} {
    format %.6f [get_property $end slack]
}

foreach name {WORST_DB WORST_SDC WORST_SPEF WORST_SETUP WORST_HOLD WORST_OUT WORST_WRITTEN_SDC CORNERS PLATFORM
        LAYER_PARASITICS_FILE} {
    if {![info exists env($name)] || $env($name) eq ""} {
        miss "$name is not set"
    }
}
foreach name {WORST_DB WORST_SDC WORST_SPEF WORST_SETUP WORST_HOLD LAYER_PARASITICS_FILE} {
    if {![file readable $env($name)]} {
        miss "cannot read $env($name)"
    }
}
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]

# LIBRARIES
# The platform's cell library and the level's SRAM views at each corner of the flow.
set cell_libraries {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
foreach corner {slow fast} {
    if {$corner ni $env(CORNERS)} {
        miss "the flow has no $corner corner (CORNERS is $env(CORNERS))"
    }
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
source $env(LAYER_PARASITICS_FILE)

# CORNER PARASITICS AND MODE
# The corner SPEFs are written beside WORST_SPEF, so it is a link in the work folder. They are read before
# the SDC, so that its port budgets count from the mean clock arrival on the extracted tree, and again
# after it, as the flow's own corner timing does.
if {[catch {flow_read_corner_spefs $env(WORST_SPEF)} written]} {
    miss $written
}
set ::clock_tree_built 1
read_sdc $env(WORST_SDC)
set_propagated_clock [all_clocks]
flow_read_corner_spefs $env(WORST_SPEF)
write_sdc -no_timestamp $env(WORST_WRITTEN_SDC)

set out [open $env(WORST_OUT) w]
foreach {scene spef} $written {
    puts $out "spef\t$scene\t$spef"
}

# WORST OF EACH CORNER
foreach {side scene} {max slow min fast} {
    set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        miss "no $side path at the $scene corner"
    }
    puts $out "worst\t$side\t[slack $worst]\t[get_full_name [get_property $worst endpoint]]"
}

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

proc read_names {path} {
    set stream [open $path]
    set names [lsearch -all -inline -not [split [read $stream] "\n"] ""]
    close $stream
    return $names
}

foreach {side scene list} [list max slow $env(WORST_SETUP) min fast $env(WORST_HOLD)] {
    foreach name [read_names $list] {
        set ends [find_timing_paths -to [pin_or_port $name] -path_delay $side -scenes $scene -group_path_count 1]
        if {![llength $ends]} {
            miss "no $side path ends at $name at the $scene corner"
        }
        set end [lindex $ends 0]
        foreach other $ends {
            if {[get_property $other slack] < [get_property $end slack]} {
                set end $other
            }
        }
        puts $out "slack\t$side\t$name\t[slack $end]\t[get_full_name [get_property $end startpoint]]"
    }
}
puts $out "end"
close $out
