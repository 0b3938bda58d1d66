# Usage: CB_ODB=... CB_LIBS=... CB_SPEF=[...] CB_SDC=... CB_OUT=DIR openroad -no_init -exit scripts/clock_branches.tcl
foreach lib $::env(CB_LIBS) { read_liberty $lib }
read_db $::env(CB_ODB)
if {$::env(CB_SPEF) ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CB_SPEF)] 1]
    read_spef $::env(CB_SPEF)
    sta::set_path_divider /
} else {
    # A clock tree database: parasitics from a global route, as the flow balances the tree.
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    source $::env(LAYER_PARASITICS_FILE)
    source $::env(FLOW_DIR)/route_layers.tcl
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
}
read_sdc $::env(CB_SDC)
# Arrivals are read as pin properties, which need the timing graph built first.
sta::find_timing 1
set block [ord::get_db_block]

proc clock_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival {iterm} {
    return [get_property [clock_pin $iterm] arrival_max_rise]
}

proc load_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return sram
    }
    switch -glob [$master getName] {
        sg13g2_sdf* { return register }
        sg13g2_slgcp* { return gate }
        default { return buffer }
    }
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    return $loads
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc output_net {inst} {
    set out [output_iterm $inst]
    return [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
}

# Delay of a pad cell: its input-to-output arrival step on the clock's rising edge.
proc pad_delay {inst} {
    return [expr {[arrival [output_iterm $inst]] - [arrival [$inst findITerm A]]}]
}

# Register clock pins below a net, and whether only plain registers were met.
proc registers_below {net} {
    set registers {}
    set plain 1
    if {$net eq "NULL"} { return [list $registers $plain] }
    foreach iterm [net_loads $net] {
        switch [load_kind $iterm] {
            register { lappend registers $iterm }
            sram { set plain 0 }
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

# BRANCHES
# As flow/clock_balance.tcl finds them, with the delay cells that it put in front of an entry passed
# through and kept with the branch. Each branch is {tap kind entry sinks pads}.
proc find_branches {tap net pads} {
    set branches {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^clock_branch_pad_\d+$} [$inst getName]]} {
            lappend branches {*}[find_branches $tap [output_net $inst] [concat $pads [list $inst]]]
            continue
        }
        switch [load_kind $iterm] {
            register { lappend branches [list $tap registers $iterm [list $iterm] $pads] }
            sram { lappend branches [list $tap sram $iterm [list $iterm] $pads] }
            gate {
                set below [lindex [registers_below [output_net $inst]] 0]
                lappend branches [list $tap gate $iterm $below $pads]
            }
            buffer {
                lassign [registers_below [output_net $inst]] below plain
                if {$plain} {
                    lappend branches [list $tap registers $iterm $below $pads]
                } else {
                    lappend branches {*}[find_branches $tap [output_net $inst] $pads]
                }
            }
        }
    }
    return $branches
}

proc mean {values} {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    return [expr {[llength $values] ? $total / [llength $values] : 0.0}]
}

# A register that synthesis left without a name is shown by its output net.
proc sink_name {inst} {
    set q [$inst findITerm Q]
    if {[regexp {^_\d+_$} [$inst getName]] && $q ne "NULL" && [$q getNet] ne "NULL"} {
        return "[$inst getName]:[[$q getNet] getName]"
    }
    return [$inst getName]
}

proc location {inst} {
    set box [$inst getBBox]
    return [format "(%.1f, %.1f)" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# TAPS
# A tap is the output net of the last buffer on each path that flow/clock_tree.tcl builds, and its own
# delay cells are named after that net.
set last [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(clk_branch_\w+|axi_aclk_root)_(\d+)$} [$inst getName] -> path index] &&
        ![string match *_net_* [$inst getName]]} {
        if {![dict exists $last $path] || $index > [lindex [dict get $last $path] 0]} {
            dict set last $path [list $index $inst]
        }
    }
}

file mkdir $::env(CB_OUT)
set pad_file [open $::env(CB_OUT)/pads.tsv w]
puts $pad_file "pad\tcell\tplace\ttap\tkind\tentry\tdelay_ns"
set branch_file [open $::env(CB_OUT)/branches.tsv w]
puts $branch_file "tap\tkind\tentry\tregisters\tmean_ns\tpads\tpad_ns\ttap_pad_ns\tbefore_branch_pads_ns\tunpadded_ns\tpad_cells"
set tap_file [open $::env(CB_OUT)/taps.tsv w]
puts $tap_file "tap\tbranches\tsram_pins\tregisters\ttap_pads\ttap_pad_ns\ttap_cells\tnet_ns\tnet_unpadded_ns\tmean_ns\tmean_unpadded_ns\tbranch_min_ns\tbranch_mean_ns\tbranch_max_ns\tbranch_pads\tlatest_ns\tlatest_sinks"
set branch_count 0
set found_pads 0
dict for {path item} $last {
    set buffer [lindex $item 1]
    set tap [[output_net $buffer] getName]

    set tap_pads {}
    set tap_pad_delay 0.0
    foreach inst [$block getInsts] {
        if {[regexp {^(.*)_pad_\d+$} [$inst getName] -> owner] && $owner eq $tap} {
            set delay [pad_delay $inst]
            set tap_pad_delay [expr {$tap_pad_delay + $delay}]
            lappend tap_pads "[$inst getName]:[[$inst getMaster] getName]"
            puts $pad_file [join [list [$inst getName] [[$inst getMaster] getName] tap $tap tap [$buffer getName] \
                [format %.4f $delay]] \t]
            incr found_pads
        }
    }

    set branches [find_branches $tap [output_net $buffer] {}]
    set branches [lmap branch $branches {expr {[llength [lindex $branch 3]] ? $branch : [continue]}}]
    set unpadded {}
    set register_arrivals {}
    set register_unpadded {}
    set sinks {}
    set sram_pins 0
    set branch_pads 0
    foreach branch $branches {
        lassign $branch tap kind entry pins pads
        set arrivals [lmap pin $pins {arrival $pin}]
        set pad_delay 0.0
        set cells {}
        foreach pad $pads {
            set delay [pad_delay $pad]
            set pad_delay [expr {$pad_delay + $delay}]
            lappend cells "[$pad getName]:[[$pad getMaster] getName]"
            puts $pad_file [join [list [$pad getName] [[$pad getMaster] getName] branch $tap $kind \
                "[[$entry getInst] getName]/[[$entry getMTerm] getName]" [format %.4f $delay]] \t]
            incr found_pads
            incr branch_pads
        }
        set mean_arrival [mean $arrivals]
        set before [expr {$mean_arrival - $pad_delay}]
        set bare [expr {$before - $tap_pad_delay}]
        set registers [expr {$kind eq "sram" ? 0 : [llength $pins]}]
        puts $branch_file [join [list $tap $kind "[[$entry getInst] getName]/[[$entry getMTerm] getName]" $registers \
            [format %.4f $mean_arrival] [llength $pads] [format %.4f $pad_delay] [format %.4f $tap_pad_delay] \
            [format %.4f $before] [format %.4f $bare] [join $cells " "]] \t]
        incr branch_count
        foreach pin $pins value $arrivals {
            lappend sinks [list $value [sink_name [$pin getInst]] [location [$pin getInst]]]
        }
        if {$kind eq "sram"} {
            incr sram_pins
            continue
        }
        lappend unpadded $bare
        foreach value $arrivals {
            lappend register_arrivals $value
            lappend register_unpadded [expr {$value - $pad_delay - $tap_pad_delay}]
        }
    }

    set net_arrival [arrival [output_iterm $buffer]]
    set latest [lrange [lsort -real -decreasing -index 0 $sinks] 0 2]
    set latest_text [join [lmap sink $latest {format "%s %s %.3f" [lindex $sink 1] [lindex $sink 2] [lindex $sink 0]}] "; "]
    puts $tap_file [join [list $tap [expr {[llength $branches] - $sram_pins}] $sram_pins [llength $register_arrivals] \
        [llength $tap_pads] [format %.4f $tap_pad_delay] [join $tap_pads " "] [format %.4f $net_arrival] \
        [format %.4f [expr {$net_arrival - $tap_pad_delay}]] [format %.4f [mean $register_arrivals]] \
        [format %.4f [mean $register_unpadded]] [format %.4f [tcl::mathfunc::min {*}$unpadded]] \
        [format %.4f [mean $unpadded]] [format %.4f [tcl::mathfunc::max {*}$unpadded]] $branch_pads \
        [format %.4f [lindex $latest 0 0]] $latest_text] \t]
}
close $pad_file
close $branch_file
close $tap_file

# Every delay cell of the balance must sit below a tap, or a branch was missed.
set named_pads 0
foreach inst [$block getInsts] {
    if {[regexp {_pad_\d+$} [$inst getName]]} { incr named_pads }
}
utl::report "Clock branches: $branch_count branches under [dict size $last] taps, $found_pads of $named_pads delay cells found"
if {$found_pads != $named_pads} {
    utl::error FLW 930 "[expr {$named_pads - $found_pads}] delay cells lie below no tap."
}
