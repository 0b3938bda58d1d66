# Every branch of both clock trees is padded up to the latest one. The latency of a branch is the mean
# arrival at its registers at the slow corner. Branches start at each tap, then at each clock gate, each
# SRAM clock pin and each subtree of plain registers below a tap. A tap takes the delay that all of its
# branches need, and each branch the rest. Both clock pins of an SRAM are held CLOCK_SRAM_LEAD ns ahead of
# the earliest register that captures its read data, so that the SRAM is never clocked after it and its
# inputs keep their long hold time.
set block [ord::get_db_block]

proc clock_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc load_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return sram
    }
    switch -glob [$master getName] {
        sg13g2_sdf* {return register}
        sg13g2_slgcp* {return gate}
        default {return buffer}
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Returns the register clock pins below a net, through buffers and clock gates, and whether only plain
# registers were met.
proc registers_below {net} {
    set registers {}
    set plain 1
    if {$net eq "NULL"} {
        return [list $registers $plain]
    }
    foreach iterm [net_loads $net] {
        switch [load_kind $iterm] {
            register {
                lappend registers [clock_pin $iterm]
            }
            sram {
                set plain 0
            }
            gate {
                set plain 0
                lappend registers {*}[lindex [registers_below [output_net [$iterm getInst]]] 0]
            }
            buffer {
                lassign [registers_below [output_net [$iterm getInst]]] below below_plain
                lappend registers {*}$below
                set plain [expr {$plain && $below_plain}]
            }
        }
    }
    return [list $registers $plain]
}

# Clock pins of the registers that B_DOUT feeds, directly or through buffers and the multiplexer that
# selects a lane's bank.
proc capture_registers {sram} {
    set pins {}
    set nets {}
    foreach iterm [$sram getITerms] {
        if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[load_kind $iterm] eq "register" && [[$iterm getMTerm] getName] eq "D"} {
                lappend pins [get_pins [$inst getName]/CLK]
            } elseif {[regexp {^sg13g2_(buf|dlygate|mux2)} [[$inst getMaster] getName]]} {
                lappend nets [output_net $inst]
            }
        }
    }
    if {![llength $pins]} {
        utl::error FLW 921 "No register captures the read data of [$sram getName]."
    }
    return [lsort -unique $pins]
}

# BRANCHES
# Each branch is {tap entry-iterm kind pins}, found from the tap nets downwards. An SRAM's branch also
# holds the clock pins of its capture registers.
proc find_branches {tap net} {
    set branches {}
    foreach iterm [net_loads $net] {
        switch [load_kind $iterm] {
            register {
                lappend branches [list $tap $iterm registers [list [clock_pin $iterm]]]
            }
            sram {
                lappend branches [list $tap $iterm sram [list [clock_pin $iterm]] \
                    [capture_registers [$iterm getInst]]]
            }
            gate {
                set below [lindex [registers_below [output_net [$iterm getInst]]] 0]
                lappend branches [list $tap $iterm gate $below]
            }
            buffer {
                lassign [registers_below [output_net [$iterm getInst]]] below plain
                if {$plain} {
                    lappend branches [list $tap $iterm registers $below]
                } else {
                    lappend branches {*}[find_branches $tap [output_net [$iterm getInst]]]
                }
            }
        }
    }
    return $branches
}

set taps {}
set branches {}
foreach tap_name $::env(CLOCK_TAP_NETS) {
    set net [$block findNet $tap_name]
    if {$net eq "NULL"} {
        utl::error FLW 920 "Clock tap net $tap_name is missing."
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            dict set taps $tap_name [[$iterm getInst] findITerm A]
        }
    }
    lappend branches {*}[find_branches $tap_name $net]
}

# Dummy loads that the tree builder adds for balance have no registers below them.
set branches [lmap branch $branches {expr {[llength [lindex $branch 3]] ? $branch : [continue]}}]

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# PADDING
# In each round every branch that still lacks more than CLOCK_PAD_TOLERANCE ns gets one more delay cell
# at its entry, the largest that does not overshoot. The cells' delays start from CLOCK_PAD_ESTIMATES
# (ns at the slow corner) and follow the delays measured after each round. A tap's delay cell drives the
# tap's large buffer and is slower than the same cell at a branch, so taps take their own cells and
# estimates (CLOCK_TAP_PAD_CELLS, CLOCK_TAP_PAD_ESTIMATES), measured on the tap's registers.
set ::clock_pad_tolerance $::env(CLOCK_PAD_TOLERANCE)
set ::clock_pad_count 0
set ::clock_pad_delay [dict create]
foreach cell $::env(CLOCK_PAD_CELLS) estimate $::env(CLOCK_PAD_ESTIMATES) {
    dict set ::clock_pad_delay $cell $estimate
}
set ::clock_tap_pad_delay [dict create]
foreach cell $::env(CLOCK_TAP_PAD_CELLS) estimate $::env(CLOCK_TAP_PAD_ESTIMATES) {
    dict set ::clock_tap_pad_delay $cell $estimate
}

proc pad {entry need name delays} {
    set cell ""
    foreach {candidate delay} [lsort -real -decreasing -stride 2 -index 1 [set $delays]] {
        if {$delay <= $need + $::clock_pad_tolerance / 2 && $need > $::clock_pad_tolerance} {
            set cell $candidate
            break
        }
    }
    if {$cell eq ""} {
        return ""
    }
    incr ::clock_pad_count
    set box [$entry getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell $cell -load_pins [list [clock_pin $entry]] -location $location \
        -buffer_name "${name}_pad_$::clock_pad_count" -net_name "${name}_pad_net_$::clock_pad_count"
    return $cell
}

proc targets {branches} {
    set latest 0.0
    foreach branch $branches {
        lassign $branch tap entry kind pins
        set latency [mean_arrival $pins]
        if {$kind ne "sram"} {
            set latest [expr {max($latest, $latency)}]
        }
    }
    return $latest
}

# With a global route in place, the delay cells' nets are routed incrementally and the parasitics come
# from the routes, otherwise from placement. The trial route may keep some congestion, which the global
# route stage clears: with release 1.5's pins a round stopped on GRT-0116.
set routed [grt::have_routes]
proc update_parasitics {routed} {
    if {$routed} {
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        global_route -start_incremental
    } else {
        estimate_parasitics -placement
    }
}
if {$routed} {
    global_route -start_incremental
}

set latest [targets $branches]
set tap_pins [dict create]
foreach branch $branches {
    lassign $branch tap entry kind pins
    if {$kind ne "sram"} {
        dict lappend tap_pins $tap {*}$pins
    }
}
utl::report [format "Clock balance on %s parasitics: %d branches, latest %.3f ns" \
    [expr {$routed ? "global route" : "placement"}] [llength $branches] $latest]

foreach level {tap branch} {
    for {set round 1} {$round <= 12} {incr round} {
        set needs {}
        foreach branch $branches {
            lassign $branch tap entry kind pins
            set latency [mean_arrival $pins]
            set need [expr {$latest - $latency}]
            if {$kind eq "sram"} {
                set captured [tcl::mathfunc::min {*}[lmap pin [lindex $branch 4] {
                    get_property $pin arrival_max_rise}]]
                set need [expr {min($latest, $captured) - $::env(CLOCK_SRAM_LEAD) - $latency}]
            }
            if {$level eq "tap"} {
                if {![dict exists $needs $tap] || $need < [dict get $needs $tap]} {
                    dict set needs $tap $need
                }
            } else {
                dict set needs $entry [list $need $latency $pins]
            }
        }
        set inserted {}
        dict for {key need} $needs {
            if {$level eq "tap"} {
                set pins [dict get $tap_pins $key]
                set before [mean_arrival $pins]
                set cell [pad [dict get $taps $key] $need $key ::clock_tap_pad_delay]
            } else {
                lassign $need need before pins
                set cell [pad $key $need clock_branch ::clock_pad_delay]
            }
            if {$cell ne ""} {
                lappend inserted [list $cell $key $before $pins]
            }
        }
        if {![llength $inserted]} {
            break
        }
        update_parasitics $routed
        foreach item $inserted {
            lassign $item cell key before pins
            set step [expr {[mean_arrival $pins] - $before}]
            if {$level eq "tap"} {
                dict set ::clock_tap_pad_delay $cell $step
            } else {
                dict set ::clock_pad_delay $cell [expr {0.5 * ([dict get $::clock_pad_delay $cell] + $step)}]
            }
        }
        utl::report [format "Clock balance %s round %d: %d delay cells" $level $round [llength $inserted]]
    }
}

if {$routed} {
    global_route -end_incremental -allow_congestion
}

set earliest 1e9
set latest 0.0
foreach branch $branches {
    lassign $branch tap entry kind pins
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
}
utl::report [format "Clock balance: %d delay cells, sinks from %.3f to %.3f ns at the slow corner" \
    $::clock_pad_count $earliest $latest]
set means [lmap branch $branches {
    lassign $branch tap entry kind pins
    expr {$kind eq "sram" ? [continue] : [mean_arrival $pins]}
}]
utl::report [format "Clock balance: branch means from %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
