# CLOCK BUFFER SIZES
# The tree builder gives every buffer the largest size, whatever it drives. Each buffer below the taps
# (the tree builder's levels and the fanout splits, not the placed trunk, the clock gates or delay cells)
# takes here the smallest size whose slew at every load pin stays within CLOCK_LEAF_SLEW ns for a leaf
# (a buffer that drives a register and no SRAM, sizes CLOCK_LEAF_SIZES) or CLOCK_BRANCH_SLEW ns
# for any other (CLOCK_BRANCH_SIZES), at the slow corner on the trial global route. Levels are sized from
# the deepest up, so that each sees the input capacitance of the sizes below it. A buffer that no size
# serves keeps the largest.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_sizes [lmap name $::env(CLOCK_LEAF_SIZES) {$db findMaster $name}]
set branch_sizes [lmap name $::env(CLOCK_BRANCH_SIZES) {$db findMaster $name}]
set leaf_slew $::env(CLOCK_LEAF_SLEW)
set branch_slew $::env(CLOCK_BRANCH_SLEW)

proc sizing_kind {master} {
    if {[$master isBlock]} { return sink }
    switch -glob [$master getName] {
        sg13g2_sdf* { return sink }
        sg13g2_slgcp* { return gate }
        default { return buffer }
    }
}

proc sizing_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc sizing_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The buffers with their depth below the clock ports, and whether they drive a sink.
set buffers {}
set pending [lmap port {clk axi_aclk} {list [[$block findBTerm $port] getNet] 0}]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net depth
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set kind [sizing_kind [$inst getMaster]]
        if {$kind eq "sink"} continue
        set output [sizing_output $inst]
        if {$output eq "NULL"} continue
        if {$kind eq "buffer" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && \
            ![regexp {^(clk_trunk|clk_pair|clk_branch|axi_aclk_root)|_pad_\d+$} [$inst getName]]} {
            lappend buffers [list $inst [expr {$depth + 1}]]
        }
        lappend pending [list [$output getNet] [expr {$depth + 1}]]
    }
}

proc load_slew {output} {
    set worst 0.0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [sizing_pin $iterm]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# A buffer that drives an SRAM clock pin takes the branch sizes, because the balance step later puts delay
# cells in front of those pins and the net is routed again. A drive-2 buffer sized for six gates and an
# SRAM's two clock pins across a channel came out with 0.58 ns of slew after that.
proc drives_sink {output} {
    set registers 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} { return 0 }
        if {[sizing_kind $master] eq "sink"} { incr registers }
    }
    return [expr {$registers > 0}]
}

# A new size drops the estimated wires of the nets on its pins until the next estimate, so each level is
# sized in steps: every buffer of the level that is still open takes the next size, the parasitics are
# estimated again, and those that meet their limit keep it. A placement estimate ahead of each one also
# clears the marks that the new sizes leave, which would otherwise stop the next incremental step
# (EST-0104).
proc refresh_parasitics {} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

set levels [dict create]
foreach item $buffers {
    lassign $item inst depth
    set output [sizing_output $inst]
    if {[drives_sink $output]} {
        dict lappend levels $depth [list $inst $leaf_slew $leaf_sizes]
    } else {
        dict lappend levels $depth [list $inst $branch_slew $branch_sizes]
    }
}
set all_sizes [lsort -unique -command {apply {{a b} {
    expr {[$a getWidth] - [$b getWidth]}}}} [concat $leaf_sizes $branch_sizes]]

# After the balance step only the growth rounds below run, on the padded and routed tree.
set grow_only [expr {[info exists ::env(CLOCK_SIZING_GROW_ONLY)] && $::env(CLOCK_SIZING_GROW_ONLY)}]
foreach depth [expr {$grow_only ? {} : [lsort -integer -decreasing [dict keys $levels]]}] {
    set open [dict get $levels $depth]
    foreach master $all_sizes {
        set trying {}
        foreach entry $open {
            lassign $entry inst limit sizes
            if {$master in $sizes} {
                $inst swapMaster $master
                lappend trying $entry
            }
        }
        if {![llength $trying]} continue
        refresh_parasitics
        set still {}
        foreach entry $open {
            lassign $entry inst limit sizes
            if {$entry ni $trying || [load_slew [sizing_output $inst]] > $limit} {
                lappend still $entry
            }
        }
        set open $still
    }
    foreach entry $open {
        lassign $entry inst limit sizes
        $inst swapMaster [lindex $sizes end]
    }
    refresh_parasitics
}

# A leaf's input slew grows when the branch above it is made smaller, so leaves over their limit take
# the next size, for up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
    set grown 0
    dict for {depth entries} $levels {
        foreach entry $entries {
            lassign $entry inst limit sizes
            set index [lsearch $sizes [$inst getMaster]]
            if {$index < [llength $sizes] - 1 && [load_slew [sizing_output $inst]] > $limit} {
                $inst swapMaster [lindex $sizes [expr {$index + 1}]]
                incr grown
            }
        }
    }
    if {!$grown} break
    refresh_parasitics
}

set counts [dict create]
set worst [dict create leaf 0.0 branch 0.0]
dict for {depth entries} $levels {
    foreach entry $entries {
        lassign $entry inst limit sizes
        dict incr counts [[$inst getMaster] getName]
        set kind [expr {$limit == $leaf_slew && $sizes eq $leaf_sizes ? "leaf" : "branch"}]
        dict set worst $kind [expr {max([dict get $worst $kind], [load_slew [sizing_output $inst]])}]
    }
}
utl::report "Clock buffer sizes: [llength $buffers] buffers, $counts"
utl::report [format "Clock buffer sizes: worst slew at the loads of a leaf %.3f ns, of a branch %.3f ns (slow)" \
    [dict get $worst leaf] [dict get $worst branch]]
