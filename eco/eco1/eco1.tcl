# Functional ECO of release 1.1 on the routed release 1.0 database.
# Input: 5_eco1_in.odb, .sdc and .spef, copies of the eco variant's 6_final files, and the patched RTL's
# netlist (ECO1_NETLIST). Output: 6_1_fill.odb and .sdc, from which ORFS writes this variant's final
# views and GDS. A database is written after each step.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco1_in.odb 5_eco1_in.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set work [file join $::env(OBJECTS_DIR) eco1]
file mkdir $work

proc eco_fail { message } {
  utl::error FLW 901 "ECO1: $message"
}

proc eco_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    eco_fail "no instance $name in the database"
  }
  return $inst
}

proc eco_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    eco_fail "no net $name in the database"
  }
  return $net
}

proc eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc eco_is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Instance name -> master and location, and net name -> connected pins.
proc eco_snapshot { block } {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# PLAN
# The database's own netlist against the patched RTL's, by plan.py.
write_verilog [file join $work old.v]
set liberty_dir $::env(PLATFORM_DIR)/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set plan_log [file join $work plan.log]
set ::env(PYTHONHASHSEED) 0
if { [catch { exec $::env(PYTHON_EXE) $::env(ECO1_DIR)/plan.py --old [file join $work old.v] \
                --new $::env(ECO1_NETLIST) --work $work --inserted scan_out \
                --liberty $liberty_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
                {*}[glob $sram_dir/RM_IHPSG13_2P_*_c2_bm_bist_typ_1p20V_25C.lib] > $plan_log 2>@1 } ] } {
  puts [exec cat $plan_log]
  eco_fail "plan.py failed, see $plan_log"
}
puts [exec cat $plan_log]
package require json
set stream [open [file join $work plan.json]]
set plan [json::json2dict [read $stream]]
close $stream

lassign [eco_snapshot $block] before_insts before_nets
remove_fillers
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental

# NETLIST EDIT
# New nets and cells take the prefix eco1_. New registers keep their RTL names and become scan flops, as
# every flop did at floorplan.
proc eco_new_net { name } {
  set full "eco1_$name"
  set net [$::block findNet $full]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $full]
  }
  return $net
}

proc eco_master { name } {
  set master [$::db findMaster $name]
  if { $master eq "NULL" } {
    eco_fail "no cell $name"
  }
  return $master
}

set new_insts {}
set tie_cells [dict create]
proc eco_connect { inst pin target } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    eco_fail "[$inst getName] has no pin $pin"
  }
  if { [dict exists $target net] } {
    $iterm connect [eco_net [dict get $target net]]
  } elseif { [dict exists $target new] } {
    $iterm connect [eco_new_net [dict get $target new]]
  } elseif { [dict exists $target constant] } {
    set value [dict get $target constant]
    set tie "eco1_tie_$value\_[$inst getName]"
    set cell [odb::dbInst_create $::block [eco_master [expr { $value ? "sg13g2_tiehi" : "sg13g2_tielo" }]] $tie]
    set net [odb::dbNet_create $::block "eco1_tie_net_[$inst getName]_$pin"]
    [$cell findITerm [expr { $value ? "L_HI" : "L_LO" }]] connect $net
    $iterm connect $net
    lappend ::new_insts $cell
  } elseif { ![dict exists $target clock] } {
    eco_fail "pin $pin of [$inst getName]: no connection in the plan"
  }
}

foreach cell [dict get $plan cells] {
  set inst [odb::dbInst_create $block [eco_master [dict get $cell master]] "eco1_[dict get $cell name]"]
  dict for {pin target} [dict get $cell pins] {
    eco_connect $inst $pin $target
  }
  lappend new_insts $inst
}

set new_registers {}
set clock_source [dict create]
foreach register [dict get $plan registers] {
  set master [dict get $register master]
  if { ![regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_ scan_master] } {
    eco_fail "no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [eco_master $scan_master] [dict get $register name]]
  dict for {pin target} [dict get $register pins] {
    eco_connect $inst $pin $target
    if { [dict exists $target clock] } {
      dict set clock_source [$inst getName] [dict get $target clock]
    }
  }
  lappend new_insts $inst
  lappend new_registers $inst
}

# Changed register inputs move to their new cones. The old cones' gates that are left without a load
# are removed, back to registers, ports and gates that still drive something.
set dead_nets {}
foreach rewire [dict get $plan rewire] {
  set iterm [[eco_inst [dict get $rewire instance]] findITerm [dict get $rewire pin]]
  set old_net [$iterm getNet]
  $iterm disconnect
  eco_connect [$iterm getInst] [dict get $rewire pin] [dict get $rewire to]
  if { $old_net ne "NULL" } {
    lappend dead_nets $old_net
  }
}

set dead_names {}
foreach net $dead_nets {
  lappend dead_names [$net getName]
}
set removed {}
set removed_boxes {}
while { [llength $dead_names] > 0 } {
  set net [$block findNet [lindex $dead_names 0]]
  set dead_names [lrange $dead_names 1 end]
  if { $net eq "NULL" } {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  if { $driver ne "" } {
    set master [$driver getMaster]
    if { [$master isBlock] || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_*gcp* [$master getName]] } {
      continue
    }
    set outputs 0
    foreach iterm [$driver getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
        incr outputs
      }
    }
    if { $outputs > 0 } {
      continue
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend dead_names [[$iterm getNet] getName]
      }
    }
    set box [$driver getBBox]
    lappend removed [$driver getName]
    lappend removed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$driver getName]]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts "ECO1: [llength $new_insts] cells added ([llength $new_registers] registers), [llength $removed] cells removed"
foreach name $removed {
  puts "ECO1: removed $name"
}
orfs_write_db [file join $::env(RESULTS_DIR) 5_1_eco1_netlist.odb]

# START POINTS
# Each new cell starts at the mean of the cells it connects to, counting the new cells' own positions
# as they settle.
set core [$block getCoreArea]
set start [list [expr { ([$core xMin] + [$core xMax]) / 2 }] [expr { ([$core yMin] + [$core yMax]) / 2 }]]
set position [dict create]
foreach inst $new_insts {
  dict set position [$inst getName] $start
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer eq $inst } {
          continue
        }
        if { [dict exists $position [$peer getName]] } {
          lassign [dict get $position [$peer getName]] x y
        } else {
          lassign [eco_center $peer] x y
        }
        set xs [expr { $xs + $x }]
        set ys [expr { $ys + $y }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set position [$inst getName] [list [expr { $xs / $count }] [expr { $ys / $count }]]
    }
  }
}

proc eco_where { inst } {
  if { [dict exists $::position [$inst getName]] } {
    return [dict get $::position [$inst getName]]
  }
  return [eco_center $inst]
}

# NEAREST EQUAL NET
# A new cell's input joins the net of the same buffer tree whose driver is nearest to it and has a load
# to spare, so that the root of a tree takes no extra load from far away.
set max_fanout 8
proc eco_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

proc eco_buffer_tree { net } {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstDriverInst]
    if { $driver eq "NULL" || ![eco_is_buffer $driver] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set tree {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [eco_is_buffer $load] } {
        set output [[$load findITerm X] getNet]
        if { $output ne "NULL" } {
          lappend queue $output
        }
      }
    }
  }
  return $tree
}

set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set rejoined 0
foreach inst $new_insts {
  set here [eco_where $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver [$net getFirstDriverInst]
    if { $driver eq "NULL" || [dict exists $new_names [$driver getName]] } {
      continue
    }
    set best $net
    set best_distance [expr { [eco_loads $net] <= $max_fanout ? [eco_distance $here [eco_center $driver]] : 1e12 }]
    foreach candidate [eco_buffer_tree $net] {
      set candidate_driver [$candidate getFirstDriverInst]
      if { $candidate eq $net || $candidate_driver eq "NULL" || [$candidate getSigType] ne "SIGNAL"
           || [eco_loads $candidate] >= $max_fanout } {
        continue
      }
      set distance [eco_distance $here [eco_center $candidate_driver]]
      if { $distance < $best_distance } {
        set best $candidate
        set best_distance $distance
      }
    }
    if { $best ne $net } {
      $iterm disconnect
      $iterm connect $best
      incr rejoined
    }
  }
}
puts "ECO1: $rejoined inputs moved to a nearer net of the same buffer tree"

# FANOUT
# A net that the new cells took over the fanout limit hands its new loads to buffers of its own, and as
# many old loads as it must, the nearest ones first.
set fanout_buffers 0
proc eco_buffer_for { net pins } {
  set name "eco1_fanout_$::fanout_buffers"
  incr ::fanout_buffers
  set buffer [odb::dbInst_create $::block [eco_master sg13g2_buf_2] $name]
  set output [odb::dbNet_create $::block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set xs 0
  set ys 0
  foreach iterm $pins {
    lassign [eco_where [$iterm getInst]] x y
    set xs [expr { $xs + $x }]
    set ys [expr { $ys + $y }]
    $iterm disconnect
    $iterm connect $output
  }
  dict set ::position $name [list [expr { $xs / [llength $pins] }] [expr { $ys / [llength $pins] }]]
  lappend ::new_insts $buffer
  dict set ::new_names $name 1
  return $buffer
}

set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [eco_loads $net] <= $max_fanout } {
    continue
  }
  set new_pins {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [dict exists $new_names [[$iterm getInst] getName]] } {
      lappend new_pins $iterm
    } else {
      lappend old_pins $iterm
    }
  }
  set buffers {}
  for {set first 0} {$first < [llength $new_pins]} {incr first [expr { $max_fanout - 1 }]} {
    lappend buffers [eco_buffer_for $net [lrange $new_pins $first [expr { $first + $max_fanout - 2 }]]]
  }
  set buffer [lindex $buffers 0]
  set here [dict get $position [$buffer getName]]
  set ranked {}
  foreach iterm $old_pins {
    lappend ranked [list [eco_distance $here [eco_center [$iterm getInst]]] $iterm]
  }
  foreach item [lsort -integer -index 0 $ranked] {
    if { [eco_loads $net] <= $max_fanout } {
      break
    }
    set iterm [lindex $item 1]
    set output [[$buffer findITerm X] getNet]
    if { [eco_loads $output] >= $max_fanout } {
      eco_fail "net $name: no room to move its old loads"
    }
    $iterm disconnect
    $iterm connect $output
  }
  puts "ECO1: net $name over the fanout limit: [llength $buffers] buffers, [eco_loads $net] loads left"
}

# PLACEMENT
# The legalizer takes the free sites nearest to each start point, with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $position [$inst getName]] } {
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($y - [$master getHeight] / 2) }]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set distance [eco_distance [list $x $y] [eco_center $inst]]
  set moved [expr { max($moved, $distance) }]
  if { $distance > 50000 } {
    puts "ECO1: [$inst getName] placed [expr { $distance / 1000.0 }] um from its start point"
  }
}
puts "ECO1: new cells placed at most [expr { $moved / 1000.0 }] um from their start points"

# Added and removed cells, for the layout picture.
set stream [open [file join $::env(RESULTS_DIR) eco1_cells.txt] w]
foreach inst $new_insts {
  set box [$inst getBBox]
  puts $stream "added [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
foreach item $removed_boxes {
  puts $stream "removed $item"
}
close $stream

foreach inst $new_insts {
  dict unset position [$inst getName]
}

# CLOCKS
# Each new register takes its clock from the nearest leaf buffer of the tree that the patched netlist
# gives it: a buffer of that tree, with no clock gate between, whose net reaches register clock pins.
# The tree's branches hold delay cells that balance them, so the search passes through those too.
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
      if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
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

foreach inst $new_registers {
  set source [dict get $clock_source [$inst getName]]
  if { ![regexp {^PI:(.+)$} $source -> port] } {
    eco_fail "[$inst getName] is clocked by $source; only clocks from a port are handled"
  }
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    eco_fail "no port $port"
  }
  set leaves [eco_clock_leaves [$bterm getNet]]
  set here [eco_center $inst]
  set best ""
  foreach net $leaves {
    if { [eco_loads $net] >= $max_fanout } {
      continue
    }
    foreach iterm [$net getITerms] {
      set distance [eco_distance $here [eco_center [$iterm getInst]]]
      if { $best eq "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  if { $best eq "" } {
    eco_fail "no leaf of the $port tree"
  }
  [$inst findITerm CLK] connect $best
  puts "ECO1: [$inst getName] clocked from [$best getName], whose nearest pin is [expr { $best_distance / 1000.0 }] um away"
}

# SCAN
# Each new register joins the chain of the nearest old scan flop whose output reaches the next flop's
# scan input: it takes that scan input's net, and the next flop takes the new register's output.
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

set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]] } {
    lappend scan_flops $inst
  }
}
foreach inst $new_registers {
  set here [eco_center $inst]
  set ranked {}
  foreach flop $scan_flops {
    lappend ranked [list [eco_distance $here [eco_center $flop]] $flop]
  }
  set stitched 0
  foreach item [lsort -integer -index 0 $ranked] {
    set flop [lindex $item 1]
    set next [eco_scan_next $flop]
    if { [llength $next] != 1 } {
      continue
    }
    set next [lindex $next 0]
    set chain_net [$next getNet]
    $next disconnect
    [$inst findITerm SCD] connect $chain_net
    set output [[$inst findITerm Q] getNet]
    $next connect $output
    [$inst findITerm SCE] connect [[$flop findITerm SCE] getNet]
    puts "ECO1: [$inst getName] stitched after [$flop getName] and before [[$next getInst] getName]"
    set stitched 1
    break
  }
  if { !$stitched } {
    eco_fail "no scan chain found for [$inst getName]"
  }
}
global_connect
orfs_write_db [file join $::env(RESULTS_DIR) 5_2_eco1_place.odb]

# ROUTING
# A net is routed again when it is new, its pins changed, or one of its cells changed.
lassign [eco_snapshot $block] after_insts after_nets
set reroute {}
dict for {name pins} $after_nets {
  if { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins } {
    dict set reroute $name 1
  }
}
set added 0
dict for {name entry} $after_insts {
  if { ![dict exists $before_insts $name] } {
    incr added
  } elseif { [dict get $before_insts $name] ne $entry } {
    eco_fail "the old cell $name moved or changed: [dict get $before_insts $name] -> $entry"
  }
}
puts "ECO1: $added cells added, [dict size $reroute] nets to route again"
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_route_drc.rpt -droute_end_iter 64 -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
orfs_write_db [file join $::env(RESULTS_DIR) 5_3_eco1_route.odb]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The result is judged on the flow's extraction in the final report that follows.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
