# Usage: CHECK_DB=6_final.odb openroad -no_init -exit scripts/clock_tree_check.tcl
# Parasitics come from CHECK_SPEF, else from the .spef beside CHECK_DB, else from OpenRCX here, scaled
# for each corner as sign-off scales them (flow/rc_scales.tcl). The flow's own corner copies beside the
# .spef (6_final_slow.spef and 6_final_fast.spef) are read when they are as new as it. Each mode
# and corner is timed in a session of its own, because one session with both corners mixes their
# latencies. The mode SDCs are read from CONSTRAINTS_DIR, as the flow exports it, else from constraints/.
# After a metal-only ECO, CHECK_USED (else eco2_spares_used.txt beside CHECK_DB) lists the spare cells
# that it connected: their registers are sinks like any other. CHECK_BASE_DB names the layout before the
# ECO, whose figures are then printed beside these.

# TARGETS
set insertion_limit 2.7   ;# ns, latest arrival at any sink
set skew_limit 0.6        ;# ns, over every sink of both clocks
set modes {func shift}
set corners {slow fast}
set clocks {clk axi_aclk}

set project [file normalize [file join [file dirname [info script]] ..]]
set constraints [file join $project constraints]
if {[info exists env(CONSTRAINTS_DIR)] && $env(CONSTRAINTS_DIR) ne ""} {
    set constraints $env(CONSTRAINTS_DIR)
}
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_libs [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C.lib}
}

proc fail {message} {
    puts "MISS   $message"
    puts "CLOCK TREE CHECK: failed"
    exit 1
}

if {![info exists env(CHECK_DB)] || ![file readable $env(CHECK_DB)]} {
    fail "cannot read CHECK_DB [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : {(unset)}}]"
}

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
        fail "cannot read the used spares $used_file"
    }
    foreach line [split [read $stream] "\n"] {
        if {[string trim $line] ne ""} {
            lappend used [lindex [split $line "\t"] 0]
        }
    }
    close $stream
}

proc unused_spare {name} {
    return [expr {[string match spare_* $name] && [lsearch -exact $::used $name] < 0}]
}

# PARENT SESSION
# Finds or extracts the parasitics, then runs one child session for each mode and corner.
if {![info exists env(CHECK_MODE)]} {
    read_db $env(CHECK_DB)
    set block [ord::get_db_block]
    set wired 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
    if {$wired == 0} {
        fail "$env(CHECK_DB) has no routed wires"
    }
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams [[$inst getMaster] getName]
        }
    }
    set srams [lsort -unique $srams]

    set spef [file rootname $env(CHECK_DB)].spef
    if {[info exists env(CHECK_SPEF)]} {
        set spef $env(CHECK_SPEF)
    } elseif {![file readable $spef]} {
        set spef [file rootname $env(CHECK_DB)]_clock_check.spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
        write_spef $spef
    }
    if {![file readable $spef]} {
        fail "cannot read parasitics $spef"
    }
    puts "Routed database $env(CHECK_DB), $wired wired nets, parasitics $spef"
    if {[llength $used]} {
        puts "Used spare cells from $used_file: [llength $used]"
    }

    # Each corner is timed on sign-off's parasitics for it: max RC at slow, min RC at fast.
    source [file join [file dirname [info script]] .. flow rc_scales.tcl]
    proc corner_spefs {spef} {
        set written {}
        foreach corner $::corners {
            set path [file rootname $spef]_$corner.spef
            if {![file readable $path] || [file mtime $path] < [file mtime $spef]} {
                set path [file rootname $spef]_clock_$corner.spef
                flow_write_corner_spef $spef $corner $path
            }
            dict set written $corner $path
        }
        return $written
    }

    # One child session for each mode and corner; its result lines are returned.
    proc time_corners {db spefs used_file} {
        set ::env(CHECK_DB) $db
        set ::env(CHECK_USED) $used_file
        set results {}
        foreach mode $::modes {
            foreach corner $::corners {
                set ::env(CHECK_MODE) $mode
                set ::env(CHECK_CORNER) $corner
                set ::env(CHECK_SPEF) [dict get $spefs $corner]
                set ::env(CHECK_SRAMS) $::srams
                set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} output]
                dict set results "$mode $corner" [list $status $output \
                    [lsearch -all -inline -regexp [split $output "\n"] {^(ok|MISS|INFO) }]]
            }
        }
        return $results
    }

    set results [time_corners $env(CHECK_DB) [corner_spefs $spef] $used_file]
    set missed 0
    dict for {key result} $results {
        lassign $result status output lines
        puts [join $lines "\n"]
        if {$status || ![llength [lsearch -all -inline -glob $lines ok*]]} {
            incr missed
            if {![llength [lsearch -all -inline -glob $lines MISS*]]} {
                puts "MISS   $key: the session ended without a result\n$output"
            }
        }
    }

    # BEFORE THE ECO
    # The same figures on the layout before the ECO, with its spare cells all unused, and the change.
    if {[info exists env(CHECK_BASE_DB)] && $env(CHECK_BASE_DB) ne ""} {
        set base_spef [file rootname $env(CHECK_BASE_DB)].spef
        if {![file readable $env(CHECK_BASE_DB)] || ![file readable $base_spef]} {
            puts "MISS   cannot read the layout before the ECO $env(CHECK_BASE_DB) and its parasitics $base_spef"
            incr missed
        } else {
            set base [time_corners $env(CHECK_BASE_DB) [corner_spefs $base_spef] ""]
            puts "Before the ECO: $env(CHECK_BASE_DB)"
            set insertion {^(?:ok|MISS)\s+(\S+)\s+(\S+)\s+(\S+)\s+insertion delay \S+ to (\S+) ns, mean (\S+) ns, (\d+) sinks}
            set skew {^(?:ok|MISS)\s+(\S+)\s+(\S+)\s+both\s+skew (\S+) ns over (\d+) sinks}
            dict for {key result} $results {
                set before {}
                foreach line [lindex [dict get $base $key] 2] {
                    if {[regexp $insertion $line -> mode corner clock latest mean sinks]} {
                        dict set before $clock [list $latest $mean $sinks]
                    } elseif {[regexp $skew $line -> mode corner value sinks]} {
                        dict set before skew [list $value $sinks]
                    }
                }
                foreach line [lindex $result 2] {
                    if {[regexp $insertion $line -> mode corner clock latest mean sinks] \
                            && [dict exists $before $clock]} {
                        lassign [dict get $before $clock] old_latest old_mean old_sinks
                        puts [format "INFO   %-5s %-5s %-8s insertion delay %.3f ns (before %.3f, %+.3f), mean %.3f ns (before %.3f), %d sinks (before %d)" \
                            $mode $corner $clock $latest $old_latest [expr {$latest - $old_latest}] $mean $old_mean \
                            $sinks $old_sinks]
                    } elseif {[regexp $skew $line -> mode corner value sinks] && [dict exists $before skew]} {
                        lassign [dict get $before skew] old_value old_sinks
                        puts [format "INFO   %-5s %-5s both     skew %.3f ns (before %.3f, %+.3f)" $mode $corner \
                            $value $old_value [expr {$value - $old_value}]]
                    }
                }
                if {![dict exists $before skew]} {
                    puts "MISS   $key before the ECO: the session ended without a result\n[lindex [dict get $base $key] 1]"
                    incr missed
                }
            }
        }
    }
    puts "CLOCK TREE CHECK: [expr {[llength $modes] * [llength $corners]}] modes and corners,\
        [expr {$missed ? "$missed missed" : "all within $insertion_limit ns and $skew_limit ns"}]"
    exit [expr {$missed > 0}]
}

# CHILD SESSION
set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
lassign [dict get $libraries $corner] cell_lib sram_suffix
read_liberty [file join $platform lib $cell_lib]
foreach sram $env(CHECK_SRAMS) {
    read_liberty [file join $sram_libs ${sram}_$sram_suffix]
}
read_db $env(CHECK_DB)
read_spef $env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc [file join $constraints $mode.sdc]

# SINKS
# Every register clock pin and every SRAM clock pin, by the clock that reaches it. Unused spare registers
# are left out, because their clock pins are tied low.
set block [ord::get_db_block]
set arrivals {}
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]] && ![unused_spare [$inst getName]]} {
        set pins CLK
    } elseif {[$master isBlock]} {
        set pins {A_CLK B_CLK}
    } else {
        continue
    }
    foreach name $pins {
        set pin [get_pins [$inst getName]/$name]
        set clock [get_property [lindex [get_property $pin clocks] 0] full_name]
        set arrival [get_property $pin arrival_max_rise]
        if {$clock eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e3} {
            puts "MISS   $mode $corner: [get_full_name $pin] has no clock arrival"
            exit 1
        }
        dict lappend arrivals $clock $arrival
        if {[$master isBlock]} {
            dict set sram_pins [$inst getName] $name $arrival
        } elseif {[string match spare_* [$inst getName]]} {
            puts [format "INFO   %-5s %-5s %-8s used spare register %s, clock arrival %.3f ns" $mode $corner $clock \
                [$inst getName] $arrival]
        }
    }
}

# INSERTION DELAY AND SKEW
set all {}
set missed 0
foreach clock $clocks {
    if {![dict exists $arrivals $clock]} {
        puts "MISS   $mode $corner: no sink on $clock"
        exit 1
    }
    set values [dict get $arrivals $clock]
    lappend all {*}$values
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set latest [tcl::mathfunc::max {*}$values]
    set ok [expr {$latest <= $insertion_limit}]
    incr missed [expr {!$ok}]
    puts [format "%-6s %-5s %-5s %-8s insertion delay %.3f to %.3f ns, mean %.3f ns, %d sinks (limit %.1f)" \
        [expr {$ok ? "ok" : "MISS"}] $mode $corner $clock [tcl::mathfunc::min {*}$values] $latest \
        [expr {$sum / [llength $values]}] [llength $values] $insertion_limit]
}
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
set ok [expr {$skew <= $skew_limit}]
incr missed [expr {!$ok}]
puts [format "%-6s %-5s %-5s both     skew %.3f ns over %d sinks (limit %.1f)" [expr {$ok ? "ok" : "MISS"}] \
    $mode $corner $skew [llength $all] $skew_limit]

# SRAM CLOCK AGAINST ITS CAPTURE REGISTERS
# The registers fed from B_DOUT, directly or through buffers and the bank multiplexers of FB_BW10, must
# not be clocked before the SRAM.
proc data_loads {net depth} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend loads $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate|mux2)} $master] && $depth < 8} {
            lappend loads {*}[data_loads [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        }
    }
    return $loads
}

# Macros listed in CLOCK_TWO_CYCLE_SRAMS are read over two cycles, so their clock need not lead the
# capture registers. Their lead is reported, and sign-off times the two-cycle path.
set two_cycle [expr {[info exists ::env(CLOCK_TWO_CYCLE_SRAMS)] ? $::env(CLOCK_TWO_CYCLE_SRAMS) : {}}]
set worst_margin 1e9
set worst_sram ""
set worst_two_cycle 1e9
set worst_two_cycle_sram ""
dict for {name pins} $sram_pins {
    set inst [$block findInst $name]
    set captures {}
    foreach iterm [$inst getITerms] {
        if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend captures {*}[data_loads [$iterm getNet] 0]
        }
    }
    if {![llength $captures]} {
        puts "MISS   $mode $corner: no capture register found for $name"
        exit 1
    }
    set earliest [tcl::mathfunc::min {*}[lmap capture [lsort -unique $captures] {
        get_property [get_pins [$capture getName]/CLK] arrival_max_rise}]]
    set margin [expr {$earliest - [dict get $pins B_CLK]}]
    if {[lsearch -exact $two_cycle [[$inst getMaster] getName]] >= 0} {
        if {$margin < $worst_two_cycle} {
            set worst_two_cycle $margin
            set worst_two_cycle_sram $name
        }
    } elseif {$margin < $worst_margin} {
        set worst_margin $margin
        set worst_sram $name
    }
}
if {$worst_two_cycle_sram ne ""} {
    puts [format "INFO   %-5s %-5s banks    read clock %.3f ns ahead of the earliest capture register at worst (%s), read over two cycles" \
        $mode $corner $worst_two_cycle $worst_two_cycle_sram]
}
set ok [expr {$worst_margin >= 0.0}]
incr missed [expr {!$ok}]
puts [format "%-6s %-5s %-5s SRAMs    read clock %.3f ns ahead of the earliest capture register at worst (%s)" \
    [expr {$ok ? "ok" : "MISS"}] $mode $corner $worst_margin $worst_sram]
exit [expr {$missed > 0}]
