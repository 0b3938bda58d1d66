# The top of each clock tree is built here from placed buffers, and the tree builder then works below
# every tap and below every clock gate. clk rises on a trunk from its south pin along the east region's
# west strip to mid-height and branches there to the east region's tap and to two pair points on the
# strip, midway in height between channels 0 and 1 and between channels 2 and 3. Each pair point feeds
# its two channel taps over runs of equal length.
# axi_aclk gets one tap in the south-east. Each sink of a clock port (flop, clock gate or SRAM clock pin)
# moves to the tap of its region.
source $::env(LEVEL_DIR)/srams.tcl
source $::env(FLOW_DIR)/locations.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set lanes [dict get [find_srams $block] lanes]
set tree_buffer [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set segment [ord::microns_to_dbu $::env(CLOCK_TRUNK_SEGMENT)]

# Places a buffer at every point given, each driving the next, and returns the last one's output net.
proc buffer_path {name master input points} {
    set block [ord::get_db_block]
    set index 0
    foreach point $points {
        incr index
        set buffer [odb::dbInst_create $block $master "${name}_$index"]
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        set input [odb::dbNet_create $block "${name}_net_$index"]
        $input setSigType CLOCK
        [$buffer findITerm X] connect $input
    }
    return $input
}

# Points at most one segment apart along a path that runs first vertically and then horizontally, the
# last one at its end.
proc path_points {from to segment} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set count [expr {max(1, int(ceil(double($length) / $segment)))}]
    set points {}
    for {set step 1} {$step <= $count} {incr step} {
        set distance [expr {$length * $step / $count}]
        if {$distance <= abs($y1 - $y0)} {
            lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
        } else {
            set run [expr {$distance - abs($y1 - $y0)}]
            lappend points [list [expr {$x0 + ($x1 > $x0 ? $run : -$run)}] $y1]
        }
    }
    return $points
}

# LARGE CLOCK GATES
# A gate with more than CLOCK_GATE_MAX_SINKS registers, or with registers spread wider than
# CLOCK_GATE_MAX_SPAN um, is cloned, and its registers are shared out between the clones by location,
# because one tree over a whole unit would be several buffer levels deeper than the others. Every clone
# takes the original's enable, test enable and clock.
set gate_limit $::env(CLOCK_GATE_MAX_SINKS)
set span_limit [ord::microns_to_dbu $::env(CLOCK_GATE_MAX_SPAN)]
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
    }
}

foreach gate $clock_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
    set xs [lmap iterm $loads {lindex [centre $iterm] 0}]
    set ys [lmap iterm $loads {lindex [centre $iterm] 1}]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set count [expr {max(int(ceil(double([llength $loads]) / $gate_limit)), \
        int(ceil(double($span) / $span_limit)))}]
    if {$count <= 1} {
        continue
    }
    set index 0
    foreach group [split_by_location $loads $count] {
        incr index
        set location [mean_centre $group]
        if {$index == 1} {
            $gate setLocation {*}$location
            continue
        }
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
        $clone setLocation {*}$location
        $clone setPlacementStatus PLACED
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        lappend clock_gates $clone
    }
    utl::report [format "Clock gate %s cloned into %d for %d registers over %.0f um" [$gate getName] $count \
        [llength $loads] [ord::dbu_to_microns $span]]
}

# REGIONS
# West of the lane banks' east edge a sink belongs to the channel whose band holds its y. The bands meet
# where two bank rows stand back to back (the tops of rows 1, 3 and 5), and the middle one is mid-height.
set lanes_east 0
dict for {lane banks} $lanes {
    dict for {bank inst} $banks {
        set lanes_east [expr {max($lanes_east, [[$inst getBBox] xMax])}]
    }
}
set band_tops [lmap lane {0 2 4} {[[dict get $lanes $lane 1] getBBox] yMax}]
set mid_height [lindex $band_tops 1]

set sinks {}
set clock_pin [dict create]
foreach port {clk axi_aclk} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        lassign [centre $iterm] x y
        if {$port eq "axi_aclk"} {
            set region axi_aclk
        } elseif {$x >= $lanes_east} {
            set region east
        } else {
            set channel 0
            foreach top $band_tops {
                if {$y >= $top} {
                    incr channel
                }
            }
            set region channel_$channel
        }
        dict lappend sinks $region $iterm
    }
    dict set clock_pin $port [centre [lindex [[$block findBTerm $port] getBPins] 0]]
}

# Each tap stands at the centre of its sinks. The channel taps share the mean of their x, so that the
# four runs from the strip are equally long.
set taps {}
dict for {region iterms} $sinks {
    dict set taps $region [mean_centre $iterms]
}
set channel_x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap channel {0 1 2 3} {
    lindex [dict get $taps channel_$channel] 0}]]] / 4)}]
foreach channel {0 1 2 3} {
    dict set taps channel_$channel [list $channel_x [lindex [dict get $taps channel_$channel] 1]]
}

# CLK TRUNK AND BRANCHES
# The trunk rises at the pin's x to mid-height, where the branches to the east tap and the pair points
# start.
lassign [dict get $clock_pin clk] pin_x pin_y
set root [list $pin_x [expr {[$core yMin] + [ord::microns_to_dbu 5]}]]
set branch_point [list $pin_x $mid_height]
set trunk [buffer_path clk_trunk $tree_buffer [[$block findBTerm clk] getNet] \
    [concat [list $root] [path_points $root $branch_point $segment]]]

set tap_nets {}
dict set tap_nets east [buffer_path clk_branch_east $tree_buffer $trunk \
    [path_points $branch_point [dict get $taps east] $segment]]

foreach {pair low high} {south channel_0 channel_1 north channel_2 channel_3} {
    set pair_y [expr {([lindex [dict get $taps $low] 1] + [lindex [dict get $taps $high] 1]) / 2}]
    set pair_point [list $pin_x $pair_y]
    set pair_net [buffer_path clk_pair_$pair $tree_buffer $trunk [path_points $branch_point $pair_point $segment]]
    foreach region [list $low $high] {
        dict set tap_nets $region [buffer_path clk_branch_$region $tree_buffer $pair_net \
            [path_points $pair_point [dict get $taps $region] $segment]]
    }
    utl::report [format "Clock pair point %-5s at (%.1f, %.1f) um" $pair [ord::dbu_to_microns $pin_x] \
        [ord::dbu_to_microns $pair_y]]
}

# AXI_ACLK ROOT
lassign [dict get $clock_pin axi_aclk] pin_x pin_y
set root [list $pin_x [expr {[$core yMin] + [ord::microns_to_dbu 5]}]]
dict set tap_nets axi_aclk [buffer_path axi_aclk_root $tree_buffer [[$block findBTerm axi_aclk] getNet] \
    [concat [list $root] [path_points $root [dict get $taps axi_aclk] $segment]]]

# SINKS TO THEIR TAPS
dict for {region iterms} $sinks {
    set net [dict get $tap_nets $region]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    lassign [dict get $taps $region] x y
    utl::report [format "Clock tap %-10s at (%.1f, %.1f) um, %d sinks" $region [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] [llength $iterms]]
}

# TREE BUILDER
# With -clk_nets the tree builder works only on the nets listed, so every clock gate's output is listed
# beside the taps. The names go as one string, as the database spells them.
set clock_nets [lmap net [dict values $tap_nets] {$net getName}]
foreach gate $clock_gates {
    lappend clock_nets [[[$gate findITerm GCLK] getNet] getName]
}
set ::env(CLOCK_TAP_NETS) [lmap net [dict values $tap_nets] {$net getName}]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -clk_nets [join $clock_nets]]
