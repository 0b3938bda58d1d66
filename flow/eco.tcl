# ECO ON THE ROUTED DATABASE
# Repairs slew, capacitance, setup and hold against the routed layout's extraction, timed at each corner
# as sign-off times it (max RC at slow, min RC at fast; flow/layer_rc.tcl), then places and routes only
# what changed. Placement estimates cannot see a net that detailed routing takes round a row of SRAMs;
# the extraction of 6_final does. Input: 5_eco_in.odb, .sdc and .spef, copies of the base variant's
# 6_final files. Output: 6_1_fill.odb and 6_1_fill.sdc, from which ORFS writes this variant's 6_final
# views and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc

# PARASITICS
# The corner SPEFs are read before the SDC, so that its port budgets count from the mean clock arrival
# on the extracted tree, and again after it, as sign-off reads them.
set eco_spef $::env(RESULTS_DIR)/5_eco_in.spef
flow_read_corner_spefs $eco_spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
flow_read_corner_spefs $eco_spef
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Instance name -> master and location, and net name -> connected pins, before the edit.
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

# Pins of the given check (max_slew or max_capacitance) whose value is above (100 - margin)% of their
# limit at either corner, from the report of every pin, worst first.
proc eco_pins_over { check margin } {
  set report [file join $::env(OBJECTS_DIR) eco_$check.rpt]
  report_check_types -$check -max_count 1000000 -digits 4 > $report
  set stream [open $report]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit value] } {
      if { $value > $limit * (100 - $margin) / 100.0 } {
        lappend pins [list $pin $value $limit]
      }
    }
  }
  close $stream
  return $pins
}

# Endpoints whose hold slack is under the margin at any corner.
proc eco_hold_endpoints { margin } {
  set endpoints {}
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin -group_path_count 100000 \
                    -endpoint_path_count 1] {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $endpoints]
}

# Worst setup and hold slack at each corner.
proc eco_report_slack {} {
  foreach scene [sta::scenes] {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1] 0]
      if { $path eq "" } {
        puts "ECO: $scene $side: no path"
        continue
      }
      puts [format "ECO: %s %s slack %.4f at %s" $scene [expr { $side eq "max" ? "setup" : "hold" }] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# The next larger drive of the same cell (sg13g2_buf_2 -> sg13g2_buf_4), or "" if there is none.
proc eco_larger_master { master } {
  if { ![regexp {^(.*)_([0-9]+)$} $master -> base drive] } {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if { [regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> other] && $other > $drive
           && ($best eq "" || $other < $best_drive) } {
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
          if { [string match $pattern $name] } {
            set barred 1
          }
        }
        if { !$barred } {
          set best $name
          set best_drive $other
        }
      }
    }
  }
  return $best
}

puts "ECO: slew and capacitance on the routed layout before the ECO"
report_check_types -max_slew -max_capacitance -violators -digits 4

lassign [eco_snapshot $block] before_insts before_nets

# REPAIR
# Fillers make way for the cells that are widened, and global routing starts to track changed nets.
# A pin over (100 - margin)% of its slew or capacitance limit has its net's driver sized up, one drive
# step a round, while the parasitics of the unchanged wires stand. OpenROAD's
# repair_design was not used here: on the extracted layout it estimates new wires from wire load
# models, and left both SRAM data pins over their limit in a trial on the base variant.
remove_fillers
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental

for {set round 1} {$round <= 4} {incr round} {
  set drivers [dict create]
  foreach check {max_slew max_capacitance} margin [list $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN)] {
    foreach item [eco_pins_over $check $margin] {
      lassign $item name value limit
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        puts "ECO: $check at port $name ($value against $limit) is left to the chip"
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if { $driver eq "" } {
        puts "ECO: $check at $name ($value against $limit): the net is driven by a port"
        continue
      }
      dict set drivers [get_full_name [get_cells -of_objects $driver]] "$check at $name, $value against $limit"
    }
  }
  set resized 0
  dict for {name reason} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set larger [expr { [$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock] ? [eco_larger_master $master] : "" }]
    if { $larger eq "" } {
      puts "ECO: round $round: $reason; no larger cell than $master for $name"
      continue
    }
    puts "ECO: round $round: $reason; $name from $master to $larger"
    replace_cell $name $larger
    incr resized
  }
  if { $resized == 0 } {
    break
  }
}
puts "ECO: slew and capacitance after sizing, on the wires as routed"
report_check_types -max_slew -max_capacitance -violators -digits 4

# SETUP AND HOLD
# Setup is repaired by cell sizing alone, so that the routed wires stand, and hold by delay buffers,
# each with its margin (flow/eco.mk). Spares are do-not-touch, so neither step sizes or uses them.
puts "ECO: worst slack before the repair"
eco_report_slack
set hold_endpoints [eco_hold_endpoints $::env(ECO_HOLD_MARGIN)]
puts "ECO: [llength $hold_endpoints] endpoints under the hold margin on the routed extraction"
set cells_before [dict create]
foreach cell [get_cells *] {
  dict set cells_before [get_full_name $cell] 1
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# A hold buffer on one load of a net leaves the net's other loads on estimated wire, which can read
# later than the routed wire did. An endpoint that was under the margin and has no new cell on its
# worst path is therefore taken as unrepaired, and gets a delay cell at its own pin.
set hold_pads 0
foreach endpoint $hold_endpoints {
  if { [llength [get_ports -quiet $endpoint]] > 0 } {
    puts "ECO: $endpoint is a port and is left to the repair"
    continue
  }
  set paths [find_timing_paths -path_delay min -to [get_pins $endpoint] -sort_by_slack -group_path_count 1]
  set repaired 0
  foreach point [get_property [lindex $paths 0] points] {
    foreach cell [get_cells -quiet -of_objects [get_property $point pin]] {
      if { ![dict exists $cells_before [get_full_name $cell]] } {
        set repaired 1
      }
    }
  }
  if { $repaired } {
    continue
  }
  incr hold_pads
  set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
  if { $iterm eq "NULL" } {
    error "ECO: $endpoint is not a pin of the database"
  }
  set box [$iterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell $::env(ECO_HOLD_PAD_CELL) -load_pins [list [get_pins $endpoint]] \
    -location $location -buffer_name "eco_hold_pad_$hold_pads" -net_name "eco_hold_pad_net_$hold_pads"
  puts "ECO: hold pad $::env(ECO_HOLD_PAD_CELL) at $endpoint"
}
puts "ECO: worst slack after the repair, on the wires as routed and new nets without wire"
eco_report_slack

# Only new and resized cells move: every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_insts $name] && [$inst getPlacementStatus] eq "PLACED"
       && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net is routed again when it is new, its pins changed, or one of its cells moved or changed master.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { ![dict exists $before_insts $name] || [dict get $before_insts $name] ne $now } {
    lappend changed_insts $name
  }
}
lassign [eco_snapshot $block] after_insts after_nets
set reroute {}
dict for {name pins} $after_nets {
  if { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins } {
    dict set reroute $name 1
  }
}
foreach name $changed_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set reroute [$net getName] 1
    }
  }
}
puts "ECO: [llength $changed_insts] cells added, resized or moved; [dict size $reroute] nets to route again"
foreach name $changed_insts {
  puts "ECO: cell $name [dict get $after_insts $name]"
}

# ROUTING
# Supplies of the new cells first, then the changed nets lose their wires and are routed again.
global_connect
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# The wires routed around new diodes can break a rule on a net nearby, so the repair is repeated while
# violations remain, at most four more times.
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 4 } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The result is judged on the flow's extraction in the final report that follows.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
