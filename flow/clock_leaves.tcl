# LEAF CLUSTERS FILLED TO THE FANOUT LIMIT
# The tree builder's H-tree ends in leaf buffers of four registers on average, where Liberty's fanout
# limit allows 8, and it hangs dummy loads on some nets to even out their delays. Here every dummy load
# is removed, and then, under each clock net, the registers of its leaf buffers (buffers that drive only
# registers) are shared out again by location into as few groups of at most CLOCK_LEAF_FILL as they
# fill. Each group keeps one of the net's leaf buffers, placed at the group's mean location, and the
# leaf buffers left over are removed. Leaves that drive an SRAM clock pin, and nets with one leaf, are
# left as they are. The balance step pads branches afterwards, as before.
source $::env(FLOW_DIR)/locations.tcl
set block [ord::get_db_block]
set fill $::env(CLOCK_LEAF_FILL)

proc leaves_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return sram }
    switch -glob [$master getName] {
        sg13g2_sdf* { return register }
        sg13g2_slgcp* { return gate }
        default { return buffer }
    }
}

proc leaves_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

proc leaves_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    return $loads
}

# CLOCK NETS, from the ports through buffers and clock gates
proc leaves_clock_nets {block} {
    set clock_nets {}
    set pending [lmap port {clk axi_aclk} {[$block findBTerm $port] getNet}]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend clock_nets $net
        foreach iterm [leaves_loads $net] {
            set inst [$iterm getInst]
            if {[leaves_kind $inst] in {register sram}} continue
            set output [leaves_output $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $clock_nets
}
set clock_nets [leaves_clock_nets $block]

# DUMMY LOADS
set dummies 0
foreach net $clock_nets {
    foreach iterm [leaves_loads $net] {
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} {
            set output [leaves_output $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set dangling [$output getNet]
                $output disconnect
                if {[llength [$dangling getITerms]] == 0} { odb::dbNet_destroy $dangling }
            }
            odb::dbInst_destroy $inst
            incr dummies
        }
    }
}

# REGROUPING
# The nets and their leaves are listed first and changed after, so that no removed net is visited.
set clock_nets [leaves_clock_nets $block]
set parents {}
foreach net $clock_nets {
    set leaves {}
    foreach iterm [leaves_loads $net] {
        set inst [$iterm getInst]
        if {[leaves_kind $inst] ne "buffer" || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || \
            [regexp {^(clk_trunk|clk_pair|clk_branch|axi_aclk_root)|_pad_\d+$} [$inst getName]]} continue
        set output [leaves_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads [leaves_loads [$output getNet]]
        if {![llength $loads]} continue
        set registers_only 1
        foreach load $loads {
            if {[leaves_kind [$load getInst]] ne "register"} { set registers_only 0; break }
        }
        if {$registers_only} { lappend leaves [list $inst $loads] }
    }
    if {[llength $leaves] >= 2} { lappend parents $leaves }
}
set before 0
set after 0
foreach leaves $parents {
    set sinks {}
    foreach leaf $leaves { lappend sinks {*}[lindex $leaf 1] }
    set count [expr {int(ceil(double([llength $sinks]) / $fill))}]
    incr before [llength $leaves]
    incr after $count
    if {$count >= [llength $leaves]} continue
    set groups [split_by_location $sinks $count]
    # Sinks move first, then the buffers that keep a group move to it, then the rest go.
    set index 0
    foreach group $groups {
        set buffer [lindex $leaves $index 0]
        set leaf_net [[leaves_output $buffer] getNet]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        $buffer setLocation {*}[mean_centre $group]
        $buffer setPlacementStatus PLACED
        incr index
    }
    foreach leaf [lrange $leaves $count end] {
        set buffer [lindex $leaf 0]
        set output [leaves_output $buffer]
        set leaf_net [$output getNet]
        $output disconnect
        if {[llength [$leaf_net getITerms]] == 0 && [llength [$leaf_net getBTerms]] == 0} {
            odb::dbNet_destroy $leaf_net
        }
        odb::dbInst_destroy $buffer
    }
}
utl::report "Clock leaves: $dummies dummy loads removed, $before leaf buffers regrouped into $after of up to $fill registers"
