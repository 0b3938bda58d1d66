# Power breakdown of a database on the workload's activity, for openroad -exit.
#
# Environment:
#   PB_ODB       the database
#   PB_LIBS      Liberty files at the corner that power is judged at (typical)
#   PB_SPEF      extracted parasitics; when empty, PB_PARASITICS says how to estimate them
#   PB_PARASITICS  placement or global_routing (only without PB_SPEF)
#   PB_ACTIVITY  sign-off's activity file of a workload run (activity/activity.tcl)
#   PB_ALL_PINS  1: every pin named in the activity file is annotated (the database is the one that was
#                simulated). 0: only ports and the pins of registers, clock gates and SRAMs are, and the
#                rest is propagated from them, for a database with a new clock tree or new buffers.
#   PB_OUT       folder for instances.tsv, clock.tsv, nets.tsv, gates.tsv, srams.tsv
#
# Roles on the clock networks, followed from the ports clk and axi_aclk through buffers, inverters, delay
# cells and clock gates:
#   trunk    the buffers that flow/clock_tree.tcl places from each port to its taps
#   tap_pad  delay cells that flow/clock_balance.tcl inserts in front of a tap's buffer (TAPNET_pad_N)
#   pad      delay cells that it inserts at a branch entry (clock_branch_pad_N)
#   gate     clock gates
#   leaf     buffers whose output drives a register or an SRAM clock pin
#   branch   every other buffer of the tree (tree builder's levels, fanout splits)
#   load     dummy loads that the tree builder adds (clkload*)
# A net that drives a register or SRAM clock pin is a leaf net; its switching power is split into wire and
# sink pins in proportion to their capacitance.
set block [ord::get_db_block]
foreach lib $::env(PB_LIBS) { read_liberty $lib }
read_db $::env(PB_ODB)
set block [ord::get_db_block]
if {$::env(PB_SPEF) ne ""} {
    read_spef $::env(PB_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    if {[info exists ::env(LAYER_PARASITICS_FILE)]} { source $::env(LAYER_PARASITICS_FILE) }
    if {$::env(PB_PARASITICS) eq "global_routing"} {
        if {![grt::have_routes]} {
            source $::env(FLOW_DIR)/route_layers.tcl
            global_route -congestion_iterations 30
        }
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
set_cmd_units -time ns -capacitance pF -resistance kOhm

# ACTIVITY
namespace eval ::so {}
set all_pins $::env(PB_ALL_PINS)
set source [open $::env(PB_ACTIVITY)]
set annotated 0
while {[gets $source line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}} $line -> name rate duty]} {
        set ::so::activity([string map {\\ {}} $name]) [list $rate $duty]
    }
}
close $source
proc kept_pin {inst_name cell} {
    return [regexp {^(sg13g2_sdf|sg13g2_slgcp|sg13g2_dll|RM_IHPSG13)} $cell]
}
# Pins are found by their full names with the escapes removed, as the activity file spells them.
foreach pin [get_pins -hierarchical *] {
    set ::pin_by_name([string map {\\ {} / .} [get_full_name $pin]]) $pin
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
        incr annotated
    }
}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {!$all_pins && ![kept_pin [$inst getName] $cell]} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
        set name "$inst_name.[[$iterm getMTerm] getName]"
        if {[info exists ::so::activity($name)] && [info exists ::pin_by_name($name)]} {
            sta::set_power_pin_activity $::pin_by_name($name) {*}$::so::activity($name)
            incr annotated
        }
    }
}
utl::report "Activity: $annotated pins and ports annotated (all pins: $all_pins)"
set clock_rate [lindex $::so::activity(clk) 0]

# INSTANCE POWER
file mkdir $::env(PB_OUT)
set table [open $::env(PB_OUT)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set values [sta::instance_power $inst $scene]
    set name [string map {\\ {}} [get_full_name $inst]]
    set power($name) $values
    puts $table [join [list $name [get_property $inst ref_name] {*}$values] \t]
}
close $table

# CLOCK NETWORK
proc master_kind {master} {
    if {[$master isBlock]} { return sram }
    switch -glob [$master getName] {
        sg13g2_sdf* { return register }
        sg13g2_slgcp* { return gate }
        default { return buffer }
    }
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}
proc pin_of {iterm} {
    return $::pin_by_name([string map {\\ {}} [[$iterm getInst] getName]].[[$iterm getMTerm] getName])
}

set cells {}
set nets [open $::env(PB_OUT)/nets.tsv w]
puts $nets "net\tclock\tdriver\tsinks\tloads\twire_f\tpin_f\trate"
set pending {}
foreach port {clk axi_aclk} {
    lappend pending [list [[$block findBTerm $port] getNet] $port "" 0 ""]
}
set seen [dict create]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net clock driver level gate
    set sinks 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set kind [master_kind [$inst getMaster]]
        incr loads
        if {$kind eq "register" || $kind eq "sram"} {
            incr sinks
            dict set gate_of [$inst getName] $gate
            continue
        }
        set out [output_iterm $inst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        lappend cells [list [$inst getName] [[$inst getMaster] getName] $kind $clock [expr {$level + 1}] $driver]
        if {$out ne "NULL"} {
            set below [expr {$kind eq "gate" ? [$inst getName] : $gate}]
            lappend pending [list [$out getNet] $clock [$inst getName] [expr {$level + 1}] $below]
        }
    }
    set sta_net ""
    foreach iterm [$net getITerms] {
        set sta_net [get_nets -of_objects [pin_of $iterm]]
        break
    }
    set wire 0.0
    set pin 0.0
    if {$sta_net ne "NULL" && $sta_net ne ""} {
        set wire [$sta_net wire_capacitance $scene max]
        set pin [$sta_net pin_capacitance $scene max]
    }
    set rate 0.0
    if {$driver eq ""} {
        set rate [lindex $::so::activity($clock) 0]
    } else {
        set out [output_iterm [$block findInst $driver]]
        set rate [lindex [get_property [pin_of $out] activity] 0]
    }
    puts $nets [join [list [$net getName] $clock $driver $sinks $loads $wire $pin $rate] \t]
    dict set net_sinks $driver $sinks
}
close $nets

set out [open $::env(PB_OUT)/clock.tsv w]
puts $out "instance\tcell\tkind\trole\tclock\tlevel\tdriver\tsinks\trate"
foreach cell $cells {
    lassign $cell name master kind clock level driver
    set sinks [expr {[dict exists $net_sinks $name] ? [dict get $net_sinks $name] : 0}]
    if {$kind eq "gate"} {
        set role gate
    } elseif {[regexp {^(clk_branch|axi_aclk_root)\w*_net_\d+_pad_\d+$} $name]} {
        set role tap_pad
    } elseif {[regexp {_pad_\d+$} $name]} {
        set role pad
    } elseif {[regexp {^(clk_trunk|clk_pair|clk_branch|axi_aclk_root)} $name]} {
        set role trunk
    } elseif {[string match clkload* $name]} {
        set role load
    } elseif {$sinks > 0} {
        set role leaf
    } else {
        set role branch
    }
    set inst [$block findInst $name]
    set o [output_iterm $inst]
    set rate [expr {$o eq "NULL" ? 0.0 : [lindex [get_property [pin_of $o] activity] 0]}]
    puts $out [join [list $name $master $kind $role $clock $level $driver $sinks $rate] \t]
}
close $out

# CLOCK GATES: registers below each gate, through buffers
set out [open $::env(PB_OUT)/gates.tsv w]
puts $out "gate\tregisters\tgclk_rate\tclock_rate\tenable_duty"
proc registers_below {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        switch [master_kind [$inst getMaster]] {
            register { incr count }
            sram {}
            default {
                set o [output_iterm $inst]
                if {$o ne "NULL"} { incr count [registers_below [$o getNet]] }
            }
        }
    }
    return $count
}
foreach inst [$block getInsts] {
    if {[master_kind [$inst getMaster]] ne "gate"} continue
    set gclk [pin_of [$inst findITerm GCLK]]
    set rate [lindex [get_property $gclk activity] 0]
    set clk_rate [lindex [get_property [pin_of [$inst findITerm CLK]] activity] 0]
    set duty [lindex [get_property [pin_of [$inst findITerm GATE]] activity] 1]
    puts $out [join [list [$inst getName] [registers_below [[$inst findITerm GCLK] getNet]] $rate $clk_rate $duty] \t]
}
close $out

# REGISTERS AND SRAMS: clock pin rate of every register; enables of every SRAM port
# Unused spare registers are left out, because their clock pins are tied low and on no clock network. A
# spare that an ECO has put on a clock stays in. The output net names a register that synthesis left
# without a name of its own.
set out [open $::env(PB_OUT)/registers.tsv w]
puts $out "register\tcell\tclock\tgate\tclk_rate\toutput"
set srams [open $::env(PB_OUT)/srams.tsv w]
puts $srams "sram\tcell\tport\tclk_rate\tmen_duty\twen_duty\tren_duty"
foreach inst [$block getInsts] {
    set kind [master_kind [$inst getMaster]]
    set spare [expr {[string match spare_* [$inst getName]] && ![dict exists $gate_of [$inst getName]]}]
    if {$kind eq "register" && !$spare} {
        set gate [expr {[dict exists $gate_of [$inst getName]] ? [dict get $gate_of [$inst getName]] : "?"}]
        set q [$inst findITerm Q]
        set output [expr {[$q getNet] eq "NULL" ? "" : [[$q getNet] getName]}]
        puts $out [join [list [$inst getName] [[$inst getMaster] getName] [[[$inst findITerm CLK] getNet] getName] \
            $gate [lindex [get_property [pin_of [$inst findITerm CLK]] activity] 0] $output] \t]
    } elseif {$kind eq "sram"} {
        foreach port {A B} {
            set values {}
            foreach pin {CLK MEN WEN REN} {
                set activity [get_property [pin_of [$inst findITerm ${port}_$pin]] activity]
                lappend values [lindex $activity [expr {$pin eq "CLK" ? 0 : 1}]]
            }
            puts $srams [join [list [$inst getName] [[$inst getMaster] getName] $port {*}$values] \t]
        }
    }
}
close $out
close $srams
utl::report "Power breakdown written to $::env(PB_OUT)"
