# RELEASE 1.5 ON THE RELEASE 1.4 LAYOUT: ERRORS.STALL AND ID VERSION 3 FROM SPARE CELLS
# Input: 5_eco2_in.odb and .sdc (the eco variant's 6_final files) and ECO2_PLAN, the nets that
# eco/eco2/plan.py proved. Output: 6_1_fill.odb and .sdc, from which ORFS writes the final views and GDS.
# Only spare cells are connected; no cell is added, removed, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco2_in.odb 5_eco2_in.sdc
package require json

# TIMING OF THE BASE
# The base's extraction at each corner, read before and after the SDC as sign-off reads it, so that the
# clock leaf and the chain neighbour can be chosen where the base has slack to give.
set base_spef $::env(RESULTS_DIR)/5_eco2_in.spef
flow_read_corner_spefs $base_spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
flow_read_corner_spefs $base_spef
set eco_setup_margin 0.5
set eco_leaf_setup_margin 0.3
set eco_leaf_hold_margin 0.1
set eco_leaf_stub_weak 100
set eco_leaf_stub_max 300

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set plan [json::json2dict [read [open $::env(ECO2_PLAN)]]]
set functions [dict get $plan functions]
set eco_max_fanout 8
set used_file [file join $::env(RESULTS_DIR) eco2_spares_used.txt]
set nets_file [file join $::env(RESULTS_DIR) eco2_nets.txt]

proc eco_fail { message } {
  utl::error FLW 951 "ECO2: $message"
}

proc eco_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc eco_mean { points } {
  set x 0
  set y 0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

proc eco_um { point } {
  return [format "(%.1f, %.1f)" [expr { [lindex $point 0] / double($::dbu) }] [expr { [lindex $point 1] / double($::dbu) }]]
}

proc eco_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return [expr { $count + [llength [$net getBTerms]] }]
}

# Where a net is: its driver, or its port.
proc eco_net_place { net } {
  set driver [$net getFirstDriverInst]
  if { $driver ne "NULL" } {
    return [eco_center $driver]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  eco_fail "net [$net getName] has neither a driver nor a port"
}

# Instance name -> master and location, and net name -> connected pins.
proc eco_snapshot { block } {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}
lassign [eco_snapshot $block] before_insts before_nets

# Global routing tracks every net that the edits below create or change.
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental

# NETS READ
# Of the proven nets of a function, the one nearest to the pin that reads it, ports last.
proc eco_function_net { name here { exclude {} } } {
  if { ![dict exists $::functions $name] || [llength [dict get $::functions $name]] == 0 } {
    eco_fail "the plan has no net for $name"
  }
  set best ""
  foreach candidate [dict get $::functions $name] {
    set net [$::block findNet $candidate]
    if { $net eq "NULL" } {
      eco_fail "net $candidate of $name is not in the database"
    }
    if { [lsearch -exact $exclude $candidate] >= 0 } {
      continue
    }
    set rank [expr { [llength [$net getBTerms]] > 0 }]
    set distance [eco_distance $here [eco_net_place $net]]
    if { $best eq "" || $rank < $best_rank || ($rank == $best_rank && $distance < $best_distance) } {
      set best $net
      set best_rank $rank
      set best_distance $distance
    }
  }
  return $best
}

# Of a buffer tree's proven nets, the nearest one whose driver has a load to spare.
proc eco_tree_net { name here } {
  set best ""
  foreach candidate [dict get $::functions $name] {
    set net [$::block findNet $candidate]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getFirstDriverInst] eq "NULL" } {
      continue
    }
    if { [eco_loads $net] >= $::eco_max_fanout } {
      continue
    }
    set distance [eco_distance $here [eco_net_place $net]]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    eco_fail "no net of $name with a load to spare"
  }
  return $best
}

# SPARE SETS
# spare_NNN_KK is cell KK of set NNN. A set is free while every input is on one of its tie nets
# spare_NNN_loJ and no output has a net.
set sets [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> set_id] } {
    dict lappend sets $set_id $inst
  }
}
if { [dict size $sets] == 0 } {
  eco_fail "no spare set in the database"
}

proc eco_free { inst set_id } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![string match "spare_${set_id}_lo*" [$net getName]] } {
        return 0
      }
    } elseif { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return 0
    }
  }
  return 1
}

proc eco_pick_set { anchor label } {
  set best ""
  dict for {set_id insts} $::sets {
    if { [lsearch -exact $::taken_sets $set_id] >= 0 } {
      continue
    }
    set free 1
    set points {}
    foreach inst $insts {
      if { ![eco_free $inst $set_id] } {
        set free 0
      }
      lappend points [eco_center $inst]
    }
    if { !$free } {
      continue
    }
    set distance [eco_distance $anchor [eco_mean $points]]
    if { $best eq "" || $distance < $best_distance } {
      set best $set_id
      set best_distance $distance
      set best_centre [eco_mean $points]
    }
  }
  if { $best eq "" } {
    eco_fail "no free spare set for $label"
  }
  lappend ::taken_sets $best
  puts "ECO2: set $best for $label, centre [eco_um $best_centre], [format %.1f [expr { $best_distance / double($::dbu) }]] um from its anchor [eco_um $anchor]"
  return $best
}

# The next free cell of a master in a set.
proc eco_take { set_id master role } {
  foreach inst [lsort -command { apply { {a b} { string compare [$a getName] [$b getName] } } } [dict get $::sets $set_id]] {
    if { [[$inst getMaster] getName] eq $master && [lsearch -exact $::taken_cells $inst] < 0 } {
      lappend ::taken_cells $inst
      lappend ::used [list [$inst getName] $master $role]
      return $inst
    }
  }
  eco_fail "set $set_id has no free $master for $role"
}

set taken_sets {}
set untouched {}
set taken_cells {}
set used {}
set new_nets {}

proc eco_new_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    eco_fail "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $name
  return $net
}

# A spare pin leaves its tie net for the net given. Spares and their tie nets are do-not-touch in the
# base; the flag is lifted for the edit and set again at the end of the stage.
proc eco_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    eco_fail "[$inst getName] has no pin $pin"
  }
  set touched [list $inst $net]
  if { [$iterm getNet] ne "NULL" } {
    lappend touched [$iterm getNet]
  }
  foreach object $touched {
    if { [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend ::untouched $object
    }
  }
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  puts "ECO2: [$inst getName]/$pin -> [$net getName]"
}

# READ-DATA INSERTION POINTS
# The read value of a bit reaches its read-data register through the buffers that drive the long wire
# down to it. The new term joins it ahead of them, at the first buffer's input, next to the read
# multiplexer; the wire buffers still drive the wire.
proc eco_insertion { register } {
  set iterm [$register findITerm D]
  while { 1 } {
    set net [$iterm getNet]
    set driver [$net getFirstDriverInst]
    if { $driver eq "NULL" || [eco_loads $net] != 1
         || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]] } {
      return $iterm
    }
    foreach candidate [$driver getITerms] {
      if { [$candidate isInputSignal] } {
        set iterm $candidate
      }
    }
  }
}

set registers [dict get $plan registers]
set errors0 [eco_inst [dict get $registers errors0]]
set rdata2 [eco_inst [dict get $registers rdata2]]
set rdata8 [eco_inst [dict get $registers rdata8]]
set insert2 [eco_insertion $rdata2]
set insert8 [eco_insertion $rdata8]
set old_bit2 [$insert2 getNet]
set old_bit8 [$insert8 getNet]
foreach net [list $old_bit2 $old_bit8] name {read_value_2 read_value_8} {
  if { [lsearch -exact [dict get $functions $name] [$net getName]] < 0 } {
    eco_fail "[$net getName] ahead of a read-data register is not a proven net of $name"
  }
}
puts "ECO2: bit 2 joins at [[$insert2 getInst] getName]/[[$insert2 getMTerm] getName] on [$old_bit2 getName], bit 8 at [[$insert8 getInst] getName]/[[$insert8 getMTerm] getName] on [$old_bit8 getName]"

# ANCHORS
# The set term is made next to the output stage, whose ports it reads, and a buffer drives it to the
# flag. The flag and the read path share a set next to the nets that they read and drive: the clear of
# the other flags, the AXI side's decodes, the read values and the pins where the new values join.
set term_points {}
foreach name {cell_valid cell_ready cell_first} {
  lappend term_points [eco_net_place [eco_function_net $name [eco_center $errors0]]]
}
set term_set [eco_pick_set [eco_mean $term_points] "the STALL set term"]
set flag_points [list [eco_net_place $old_bit2] [eco_net_place $old_bit8] [eco_center [$insert2 getInst]] \
    [eco_center [$insert8 getInst]]]
foreach name {accept_n word_errors core_reset_n word_id} {
  lappend flag_points [eco_net_place [eco_function_net $name [eco_net_place $old_bit2]]]
}
set flag_set [eco_pick_set [eco_mean $flag_points] "the STALL flag and the read path"]

# STALL FLAG
# set = valid & !ready & !first; D = set | (STALL & !accept)
set inv_valid [eco_take $term_set sg13g2_inv_1 "inverts cell_valid"]
set nor_set [eco_take $term_set sg13g2_nor3_1 "STALL set: cell_valid, !cell_ready, !cell_first"]
set buf_set [eco_take $term_set sg13g2_buf_4 "drives the set term to the flag"]
set aoi_hold [eco_take $flag_set sg13g2_a21oi_1 "STALL next state, inverted"]
set inv_next [eco_take $flag_set sg13g2_inv_1 "STALL next state"]
set stall [eco_take $flag_set sg13g2_sdfrbpq_1 "ERRORS.STALL register"]

set valid_n [eco_new_net eco2_cell_valid_n]
set stall_set_near [eco_new_net eco2_stall_set_local]
set stall_set [eco_new_net eco2_stall_set]
set stall_next_n [eco_new_net eco2_stall_next_n]
set stall_next [eco_new_net eco2_stall_next]
set stall_q [eco_new_net eco2_stall]

eco_connect $inv_valid A [eco_function_net cell_valid [eco_center $inv_valid]]
eco_connect $inv_valid Y $valid_n
eco_connect $nor_set A $valid_n
eco_connect $nor_set B [eco_function_net cell_ready [eco_center $nor_set]]
eco_connect $nor_set C [eco_function_net cell_first [eco_center $nor_set]]
eco_connect $nor_set Y $stall_set_near
eco_connect $buf_set A $stall_set_near
eco_connect $buf_set X $stall_set
eco_connect $aoi_hold A1 $stall_q
eco_connect $aoi_hold A2 [eco_function_net accept_n [eco_center $aoi_hold]]
eco_connect $aoi_hold B1 $stall_set
eco_connect $aoi_hold Y $stall_next_n
eco_connect $inv_next A $stall_next_n
eco_connect $inv_next Y $stall_next
eco_connect $stall D $stall_next
eco_connect $stall Q $stall_q
eco_connect $stall RESET_B [eco_tree_net core_rst_n [eco_center $stall]]

# CLOCK
# A leaf of the clk tree, no clock gate between, with fewer than eco_max_fanout loads: the nearest.
proc eco_clock_leaves { root } {
  set leaves {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { [regexp {^sg13g2_(buf|dlygate|inv)} $master] } {
        set output [$load getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      } elseif { [string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        incr sinks
      }
    }
    if { $sinks > 0 && [$net getFirstDriverInst] ne "NULL" } {
      lappend leaves $net
    }
  }
  return $leaves
}

# The base's worst setup slack through a pin (at slow) and worst hold slack (at fast), 1e9 if untimed.
proc eco_slack { inst pin kind } {
  set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  if { $sta_pin eq "" } {
    return 1e9
  }
  set slack [get_property $sta_pin [expr { $kind eq "setup" ? "slack_max" : "slack_min" }]]
  if { $slack eq "" || $slack eq "INF" || [string is double -strict $slack] == 0 } {
    return 1e9
  }
  return $slack
}

# The new load delays the leaf's clock, which costs setup on the paths that its registers launch and
# hold on those that they capture. A leaf is taken only where the base leaves eco_leaf_setup_margin and
# eco_leaf_hold_margin there: the hold goal of 0.05 ns and 0.05 ns for the added delay. A leaf buffer of
# drive below 4 takes a stub of at most eco_leaf_stub_weak um: a 210 um stub on an sg13g2_buf_2 leaf
# gave 187 ps of clock slew at typical, over sign-off's 150 ps, and cost its registers 45 ps of hold at
# fast. No stub is longer than eco_leaf_stub_max um.
proc eco_leaf_slack { net } {
  set setup 1e9
  set hold 1e9
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set setup [expr { min($setup, [eco_slack $inst Q setup]) }]
    foreach pin {D SCD} {
      set hold [expr { min($hold, [eco_slack $inst $pin hold]) }]
    }
  }
  return [list $setup $hold]
}

set clk_leaves [eco_clock_leaves [[$block findBTerm clk] getNet]]
set here [eco_center $stall]
set ranked {}
foreach net $clk_leaves {
  if { [eco_loads $net] >= $eco_max_fanout } {
    continue
  }
  set nearest ""
  foreach iterm [$net getITerms] {
    set distance [eco_distance $here [eco_center [$iterm getInst]]]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
    }
  }
  lappend ranked [list $nearest $net]
}
set leaf ""
foreach item [lsort -integer -index 0 $ranked] {
  lassign $item distance net
  if { $distance > $eco_leaf_stub_max * $dbu } {
    break
  }
  set driver [[$net getFirstDriverInst] getMaster]
  if { $distance > $eco_leaf_stub_weak * $dbu && [regexp {_(\d+)$} [$driver getName] -> drive] && $drive < 4 } {
    puts "ECO2: leaf [$net getName] passed over: its [$driver getName] would drive a [format %.1f [expr { $distance / double($dbu) }]] um stub"
    continue
  }
  lassign [eco_leaf_slack $net] setup hold
  if { $setup >= $eco_leaf_setup_margin && $hold >= $eco_leaf_hold_margin } {
    set leaf $net
    set leaf_distance $distance
    break
  }
  puts "ECO2: leaf [$net getName] passed over: its registers have [format %.3f $setup] ns of setup and [format %.3f $hold] ns of hold slack"
}
if { $leaf eq "" } {
  eco_fail "no leaf of clk with a load and slack to spare"
}
lassign [eco_leaf_slack $leaf] setup hold
puts "ECO2: [llength $clk_leaves] leaves of clk; [$leaf getName] with [eco_loads $leaf] loads, its nearest pin [format %.1f [expr { $leaf_distance / double($dbu) }]] um away, its registers' slack [format %.3f $setup] ns setup, [format %.3f $hold] ns hold"
eco_connect $stall CLK $leaf

# SCAN
# The register joins a chain that shifts on clk after the nearest register on a leaf of clk whose
# output reaches exactly one scan input: it takes that input's net, and the next register takes STALL.
# Synchronizer stages are passed over, so that each still feeds only the next stage.
proc eco_scan_next { flop } {
  set queue [list [[$flop findITerm Q] getNet]]
  set found {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" } {
        lappend found $iterm
      } elseif { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]] } {
        lappend queue [[$load getFirstOutput] getNet]
      }
    }
  }
  return $found
}

set leaf_names {}
foreach net $clk_leaves {
  dict set leaf_names [$net getName] 1
}
set ranked {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
       || [regexp {u_sync\.|_reset\.stages} [$inst getName]] } {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if { $clock eq "NULL" || ![dict exists $leaf_names [$clock getName]] } {
    continue
  }
  lappend ranked [list [eco_distance $here [eco_center $inst]] $inst]
}
set stitched ""
foreach item [lsort -integer -index 0 $ranked] {
  set flop [lindex $item 1]
  set next [eco_scan_next $flop]
  if { [llength $next] != 1 } {
    continue
  }
  set next [lindex $next 0]
  if { [[$next getInst] getName] eq [$stall getName] } {
    continue
  }
  set chain_net [$next getNet]
  set driver_inst [$chain_net getFirstDriverInst]
  set driver_setup [eco_slack $driver_inst [[[$driver_inst getFirstOutput] getMTerm] getName] setup]
  if { $driver_setup < $eco_setup_margin } {
    continue
  }
  eco_connect $stall SCD $chain_net
  eco_connect [$next getInst] SCD $stall_q
  eco_connect $stall SCE [eco_tree_net scan_enable [eco_center $stall]]
  set stitched "[$flop getName] -> [$stall getName] -> [[$next getInst] getName]"
  break
}
if { $stitched eq "" } {
  eco_fail "no scan chain on clk near [$stall getName]"
}
puts "ECO2: scan chain $stitched"

# READ PATH
# ERRORS[2]: read_value[2] | (word 5 & !core_reset & STALL); ID[8]: read_value[8] | word 0. The third
# inverter is a NOR2 whose second input stays on its tie.
set nand_read [eco_take $flag_set sg13g2_nand3_1 "ERRORS[2] term, inverted"]
set inv_read2 [eco_take $flag_set sg13g2_inv_1 "inverts the old read value of bit 2"]
set nand_bit2 [eco_take $flag_set sg13g2_nand2_1 "read value of bit 2"]
set nor_bit8 [eco_take $flag_set sg13g2_nor2_1 "read value of bit 8, inverted"]
set inv_bit8 [eco_take $flag_set sg13g2_nor2_1 "read value of bit 8 (NOR2 as an inverter, B on its tie)"]

set stall_read_n [eco_new_net eco2_stall_read_n]
set bit2_n [eco_new_net eco2_read_value_2_old_n]
set bit2 [eco_new_net eco2_read_value_2]
set bit8_n [eco_new_net eco2_read_value_8_n]
set bit8 [eco_new_net eco2_read_value_8]

eco_connect $nand_read A [eco_function_net word_errors [eco_center $nand_read]]
eco_connect $nand_read B [eco_function_net core_reset_n [eco_center $nand_read]]
eco_connect $nand_read C $stall_q
eco_connect $nand_read Y $stall_read_n
eco_connect $inv_read2 A $old_bit2
eco_connect $inv_read2 Y $bit2_n
eco_connect $nand_bit2 A $bit2_n
eco_connect $nand_bit2 B $stall_read_n
eco_connect $nand_bit2 Y $bit2
eco_connect [$insert2 getInst] [[$insert2 getMTerm] getName] $bit2
eco_connect $nor_bit8 A $old_bit8
eco_connect $nor_bit8 B [eco_function_net word_id [eco_center $nor_bit8]]
eco_connect $nor_bit8 Y $bit8_n
eco_connect $inv_bit8 A $bit8_n
eco_connect $inv_bit8 Y $bit8
eco_connect [$insert8 getInst] [[$insert8 getMTerm] getName] $bit8

# TIES
# A tie cell whose every load now carries the new logic is left with its output open, as the spares'
# outputs are, and its net goes: a net with a driver alone cannot be routed.
set removed_nets {}
set removed_handles {}
foreach set_id $taken_sets {
  foreach net [$block getNets] {
    if { [string match "spare_${set_id}_lo*" [$net getName]] && [eco_loads $net] == 0 } {
      lappend removed_nets [$net getName]
      lappend removed_handles $net
      $net setDoNotTouch 0
      foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        if { [$tie isDoNotTouch] } {
          $tie setDoNotTouch 0
          lappend untouched $tie
        }
        $iterm disconnect
      }
      odb::dbNet_destroy $net
      puts "ECO2: tie net [lindex $removed_nets end] has no load left; its tie's output is left open"
    }
  }
}

# NOTHING ELSE CHANGED
lassign [eco_snapshot $block] after_insts after_nets
dict for {name entry} $before_insts {
  if { ![dict exists $after_insts $name] || [dict get $after_insts $name] ne $entry } {
    eco_fail "cell $name changed"
  }
}
if { [dict size $after_insts] != [dict size $before_insts] } {
  eco_fail "cells added"
}
set reroute {}
dict for {name pins} $after_nets {
  if { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins } {
    lappend reroute $name
  }
}
foreach name [dict keys $before_nets] {
  if { ![dict exists $after_nets $name] && [lsearch -exact $removed_nets $name] < 0 } {
    eco_fail "net $name removed"
  }
}
set stream [open $used_file w]
foreach item $used {
  puts $stream [join $item "\t"]
}
close $stream
set stream [open $nets_file w]
foreach name [lsort $reroute] {
  puts $stream "$name\t[expr { [lsearch -exact $new_nets $name] >= 0 ? {new} : {changed} }]"
}
foreach name $removed_nets {
  puts $stream "$name\tremoved"
}
close $stream
puts "ECO2: [llength $used] spare cells used in sets $taken_sets, [llength $new_nets] new nets, [llength $reroute] nets with changed pins"
orfs_write_db [file join $::env(RESULTS_DIR) 5_1_eco2_connect.odb]

# ROUTING
# The changed nets lose their wires and are routed again with the new ones; the router may move
# neighbouring wires on Metal2 to Metal5 as well.
foreach name $reroute {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt

orfs_write_db [file join $::env(RESULTS_DIR) 5_2_eco2_global_route.odb]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco2_route_drc.rpt -droute_end_iter 64 -verbose 1
orfs_write_db [file join $::env(RESULTS_DIR) 5_3_eco2_detail_route.odb]
set unrouted {}
foreach name $reroute {
  if { [[$block findNet $name] getWire] eq "NULL" } {
    lappend unrouted $name
  }
}
if { [llength $unrouted] } {
  eco_fail "[llength $unrouted] changed nets have no wire after detailed routing: [lrange $unrouted 0 5]"
}

# ANTENNAS
# A diode would be a new cell, so a violation stops the stage.
if { [check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log] } {
  eco_fail "antenna violations after detailed routing (reports/eco2_antennas.log)"
}

lassign [eco_snapshot $block] final_insts final_nets
dict for {name entry} $before_insts {
  if { [dict get $final_insts $name] ne $entry } {
    eco_fail "cell $name changed in routing"
  }
}
if { [dict size $final_insts] != [dict size $before_insts] } {
  eco_fail "cells added in routing"
}

foreach object [lsort -unique $untouched] {
  if { [lsearch -exact $removed_handles $object] < 0 } {
    $object setDoNotTouch 1
  }
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
