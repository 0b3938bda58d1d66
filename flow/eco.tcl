# ECO ON THE ROUTED DATABASE
# Repairs slew and capacitance against the routed layout's own extraction, then places and routes only
# what changed. Placement estimates cannot see a net that detailed routing takes round a row of SRAMs;
# the extraction of 6_final does. Input: 5_eco_in.odb, .sdc and .spef, copies of the base variant's
# 6_final files. Output: 6_1_fill.odb and 6_1_fill.sdc, from which ORFS writes this variant's 6_final
# views and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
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

proc eco_report { title } {
  puts "ECO: $title"
  report_check_types -max_slew -max_capacitance -violators
}

# PARASITICS
# The routed layout's extraction, for both corners.
read_spef $::env(RESULTS_DIR)/5_eco_in.spef
eco_report "violations on the routed layout before the ECO"

lassign [eco_snapshot $block] before_insts before_nets

# REPAIR
# Fillers make way for the cells that repair adds or widens. Repair keeps a margin over Liberty's limits,
# since the flow's extraction reads up to 12% under sign-off's at the slow corner on long Metal5 nets.
remove_fillers
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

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
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental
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
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The result is judged on the flow's extraction in the final report that follows.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
