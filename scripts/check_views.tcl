# Usage: CHECK_VIEWS=build/views CHECK_DB=6_final.odb openroad -no_init -exit scripts/check_views.tcl
# The views are read as the chip will read them: the LEF in OpenROAD, and each Liberty model and SDC
# in OpenSTA (sta), in a session of its own for each corner and mode.

set design frame_builder
set corners {slow typ fast}
set modes {func shift}
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_libs [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C.lib}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C.lib}
}
set srams [expr {[info exists ::env(CHECK_SRAMS)] ? $::env(CHECK_SRAMS) : {}}]

proc view {name} {
    return [file join $::env(CHECK_VIEWS) $name]
}

proc read_corner_libraries {corner} {
    lassign [dict get $::libraries $corner] cell_lib sram_suffix
    read_liberty [file join $::platform lib $cell_lib]
    foreach sram $::srams {
        read_liberty [file join $::sram_libs ${sram}_$sram_suffix]
    }
}

# TIMING MODEL SESSION
# Prints the netlist's ports, each model's clock-to-output arcs and the delay of clk to cell_valid.
if {[info exists ::env(CHECK_STEP)] && $::env(CHECK_STEP) eq "model"} {
    set corner $::env(CHECK_CORNER)
    read_liberty [view ${design}_$corner.lib]
    set cell [sta::find_liberty_cell $design]
    if {$cell eq "NULL"} {
        puts "MISS   Liberty $corner has no cell $design"
        exit 1
    }
    set clocked {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if {$from ne "NULL" && [$arc_set role] eq "Reg Clk to Q"} {
            dict lappend clocked [[$arc_set to] name] [$from name]
        }
    }
    dict for {output clocks} $clocked {
        puts "clocked $output [lsort -unique $clocks]"
    }

    # The model's own insertion delay counts only with a propagated clock.
    set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    set probe_file [file tempfile probe_path [file join $scratch probe.v]]
    puts $probe_file "module probe (clk, cell_valid);\n  input clk;\n  output cell_valid;\n  $design block (.clk(clk), .cell_valid(cell_valid));\nendmodule"
    close $probe_file
    read_verilog $probe_path
    file delete $probe_path
    link_design probe
    create_clock -name clk -period 10 [get_ports clk]
    set_propagated_clock [all_clocks]
    set_output_delay 0 -clock clk [get_ports cell_valid]
    foreach edge {rise fall} {
        set path_end [lindex [find_timing_paths -${edge}_to [get_ports cell_valid] -path_delay max] 0]
        puts "delay clk cell_valid $edge [sta::time_sta_ui [$path_end data_arrival_time]]"
    }

    read_corner_libraries $corner
    read_verilog [view $design.v]
    link_design $design
    foreach port [get_ports *] {
        set name [get_full_name $port]
        puts "port $name [get_property $port direction] [expr {[$cell find_liberty_port $name] ne "NULL"}]"
    }
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set members [$port member_iterator]
        set names {}
        while {[$members has_next]} {
            lappend names [[$members next] name]
        }
        $members finish
        foreach name [expr {[llength $names] ? $names : [list [$port name]]}] {
            puts "liberty port $name"
        }
    }
    $iterator finish
    puts "done"
    exit 0
}

# CONSTRAINTS SESSION
if {[info exists ::env(CHECK_STEP)] && $::env(CHECK_STEP) eq "sdc"} {
    read_corner_libraries $::env(CHECK_CORNER)
    read_verilog [view $design.v]
    link_design $design
    read_sdc [view ${design}_$::env(CHECK_MODE)_$::env(CHECK_CORNER).sdc]
    puts "done"
    exit 0
}

# RESULTS
set complaint {(?i)^(warning|error)|\[(warning|error)}
set checked 0
set missed 0

proc check {item ok detail} {
    incr ::checked
    if {$ok} {
        puts [format "ok     %-36s %s" $item $detail]
    } else {
        incr ::missed
        puts [format "MISS   %-36s %s" $item $detail]
    }
}

proc finish {} {
    puts "VIEWS CHECK: $::checked checked, $::missed missed"
    exit [expr {$::missed > 0}]
}

proc um {dbu} {
    return [format %.3f [expr {double($dbu) / $::dbu}]]
}

# Runs this script in OpenSTA with the given settings. Returns the output, or "" when the session
# fails, which counts as a miss of item.
proc session {item settings} {
    foreach {name value} $settings {
        set ::env($name) $value
    }
    set failed [catch {exec $::sta -no_init -no_splash -exit [info script] 2>@1} output]
    foreach {name value} $settings {
        unset ::env($name)
    }
    set lines [split $output "\n"]
    if {$failed || [lindex $lines end] ne "done"} {
        set messages [lsearch -all -inline -regexp $lines $::complaint]
        if {![llength $messages]} {
            set messages [lrange $lines end-1 end]
        }
        check $item 0 "the OpenSTA session failed: [join [lrange $messages 0 2] {; }]"
        return ""
    }
    return $lines
}

# VIEWS
if {![llength $srams]} {
    check "input CHECK_SRAMS" 0 "names no SRAM"
    finish
}
foreach name {CHECK_VIEWS CHECK_DB} {
    if {![info exists env($name)] || ![file readable $env($name)]} {
        check "input $name" 0 "cannot read [expr {[info exists env($name)] ? $env($name) : {(unset)}}]"
        finish
    }
}
set files [list $design.gds $design.lef $design.v $design.spef ${design}_slow.spef ${design}_fast.spef \
    ${design}_spares.txt]
foreach corner $corners {
    lappend files ${design}_$corner.lib
    foreach mode $modes {
        lappend files ${design}_${mode}_$corner.sdc
    }
}
set absent {}
foreach name $files {
    if {![file readable [view $name]] || [file size [view $name]] == 0} {
        lappend absent $name
    }
}
check "views present" [expr {![llength $absent]}] \
    "[expr {[llength $files] - [llength $absent]}] of [llength $files] in $env(CHECK_VIEWS) [join [lrange $absent 0 4] {; }]"
set sta [lindex [auto_execok sta] 0]
check "OpenSTA" [expr {$sta ne ""}] [expr {$sta eq "" ? "sta is not on the path" : $sta}]
if {[llength $absent] || $sta eq ""} {
    finish
}

# ABSTRACT
set routed [odb::dbDatabase_create]
if {[catch {odb::read_db $routed $env(CHECK_DB)} message]} {
    check "input CHECK_DB" 0 "cannot read $env(CHECK_DB): $message"
    finish
}
set block [[$routed getChip] getBlock]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
set die_height [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}]
if {[catch {
    read_lef [file join $platform lef sg13g2_tech.lef]
    read_lef [view $design.lef]
} message]} {
    check "LEF reads" 0 $message
    finish
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    check "LEF macro" 0 "no MACRO $design in [view $design.lef]"
    finish
}
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
check "LEF size is the die" [expr {abs($width - $die_width) < 0.5 / $dbu && abs($height - $die_height) < 0.5 / $dbu}] \
    [format "SIZE %.3f BY %.3f um, routed die %.3f x %.3f um" $width $height $die_width $die_height]

# Edges as the specification's port budget table and floorplan give them: lanes west, cell stream east,
# L1 encoder north, and AXI4-Lite, clocks, resets, test and scan south.
proc expected_edge {name} {
    switch -glob -- $name {
        lane_* { return west }
        cell_* { return east }
        l1_* { return north }
        default { return south }
    }
}

set signal_layers {Metal2 Metal3 Metal4 Metal5}
set core_margin 20.0 ;# um, the specification's margin between die and core
set chip_layers {TopMetal2 TopVia2}
set misplaced {}
set wrong_layer {}
set edge_counts {west 0 east 0 north 0 south 0}
set lef_pins {}
set supply {}
set chip_shapes {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set kind [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $chip_layers} {
                lappend chip_shapes "pin $name"
            }
            if {$kind in {POWER GROUND}} {
                dict lappend supply $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            if {$layer ni $signal_layers} {
                lappend wrong_layer "$name on $layer"
            }
            if {[$box xMin] == 0} {
                set edge west
            } elseif {[$box xMax] == [$master getWidth]} {
                set edge east
            } elseif {[$box yMin] == 0} {
                set edge south
            } elseif {[$box yMax] == [$master getHeight]} {
                set edge north
            } else {
                set edge inside
            }
            if {$edge ne [expected_edge $name]} {
                lappend misplaced "$name $edge at ([um [$box xMin]], [um [$box yMin]])"
            } else {
                dict incr edge_counts $edge
            }
        }
    }
    if {$kind ni {POWER GROUND}} {
        lappend lef_pins $name
    }
}
check "signal pins on their edges" [expr {![llength $misplaced] && [llength $lef_pins]}] \
    "[llength $lef_pins] pins, [join [lmap {edge count} $edge_counts {list $edge $count}] {, }] [join [lrange $misplaced 0 4] {; }]"
check "signal pins on Metal2 to Metal5" [expr {![llength $wrong_layer] && [llength $lef_pins]}] \
    "[llength $wrong_layer] outside [join [lrange $wrong_layer 0 4] {; }]"

# Every supply shape must be a TopMetal1 strap that runs across the core, where the chip's TopMetal2
# straps can land on it.
set margin [expr {round($core_margin * $dbu)}]
set straps {}
set faults {}
foreach net {VDD VSS} {
    if {![dict exists $supply $net]} {
        lappend faults "no $net pin"
        continue
    }
    foreach shape [dict get $supply $net] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne "TopMetal1" || $y0 > $margin || $y1 < [$master getHeight] - $margin || $y1 - $y0 <= $x1 - $x0} {
            lappend faults "$net $layer ([um $x0], [um $y0]) ([um $x1], [um $y1])"
        }
    }
    lappend straps "$net [llength [dict get $supply $net]]"
}
check "supply pins on TopMetal1 straps" [expr {![llength $faults]}] "[join $straps {, }] straps [join [lrange $faults 0 3] {; }]"

set covered {}
foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {$layer in $chip_layers} {
        lappend chip_shapes "obstruction on $layer"
    }
    dict for {net shapes} $supply {
        foreach shape $shapes {
            lassign $shape pin_layer x0 y0 x1 y1
            if {$pin_layer eq $layer && [$obstruction xMin] < $x1 && [$obstruction xMax] > $x0
                    && [$obstruction yMin] < $y1 && [$obstruction yMax] > $y0} {
                lappend covered "$net at x [um $x0] under an obstruction on $layer"
            }
        }
    }
}
check "supply pins free of obstructions" [expr {![llength $covered]}] \
    "[llength $covered] covered [join [lrange $covered 0 3] {; }]"
check "nothing on TopMetal2" [expr {![llength $chip_shapes]}] "[llength $chip_shapes] shapes [join [lrange $chip_shapes 0 3] {; }]"

# SPARE LIST
# Every spare_* instance of the layout, with its master, lower-left corner in um, orientation and set,
# and nothing else.
set placed {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        set number [expr {[regexp {^spare_(\d{3})_} [$inst getName] -> digits] ? [scan $digits %d] : "none"}]
        dict set placed [$inst getName] [list [[$inst getMaster] getName] \
            [format %.3f [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}]] \
            [format %.3f [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]] [$inst getOrient] $number]
    }
}
set listed {}
set uses {}
set unparsed {}
set stream [open [view ${design}_spares.txt]]
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
        continue
    }
    if {[regexp {^(\S+)\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(\S+)\s+(\d+)(?:\s+(used|free))?$} $line -> name cell x y orient number use]} {
        dict set listed $name [list $cell [format %.3f $x] [format %.3f $y] $orient $number]
        dict set uses $name $use
    } else {
        lappend unparsed $line
    }
}
close $stream
set missing {}
set wrong {}
dict for {name entry} $placed {
    if {![dict exists $listed $name]} {
        lappend missing $name
    } elseif {[dict get $listed $name] ne $entry} {
        lappend wrong "$name listed as [dict get $listed $name], placed as $entry"
    }
}
set extra {}
foreach name [dict keys $listed] {
    if {![dict exists $placed $name]} {
        lappend extra $name
    }
}
check "spare list" [expr {[dict size $placed] && ![llength $missing] && ![llength $wrong] && ![llength $extra] \
    && ![llength $unparsed]}] "[dict size $listed] lines for [dict size $placed] spare cells of the layout,\
    [llength $missing] missing, [llength $wrong] elsewhere, [llength $extra] not in the layout,\
    [llength $unparsed] unparsed [join [lrange [concat $missing $wrong $extra $unparsed] 0 2] {; }]"

# USED SPARES
# After a metal-only change (CHECK_USED, the ECO stage's list of used spares), every line is marked:
# 'used' for exactly the listed cells, 'free' for the rest, whose inputs are all on tie nets and whose
# outputs are open in the layout.
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
    set used_cells {}
    set stream [open $::env(CHECK_USED)]
    while {[gets $stream line] >= 0} {
        if {[string trim $line] ne ""} {
            dict set used_cells [lindex [split $line "\t"] 0] 1
        }
    }
    close $stream
    set marks_wrong {}
    set free_wrong {}
    dict for {name use} $uses {
        set expected [expr {[dict exists $used_cells $name] ? "used" : "free"}]
        if {$use ne $expected} {
            lappend marks_wrong "$name marked '$use'"
            continue
        }
        if {$use eq "free" && [string match spare_*_* $name] && ![string match spare_*_tie* $name]} {
            set inst [$block findInst $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_lo* [$net getName]])} {
                    lappend free_wrong "$name/[[$iterm getMTerm] getName]"
                } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                    lappend free_wrong "$name/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    check "spare list marks" [expr {[dict size $used_cells] && ![llength $marks_wrong]}] \
        "[dict size $used_cells] used spares listed, [llength $marks_wrong] marked wrong\
        [join [lrange $marks_wrong 0 2] {; }]"
    check "free spares tied and open" [expr {![llength $free_wrong]}] \
        "[llength $free_wrong] pins of free spares off their ties or loaded [join [lrange $free_wrong 0 2] {; }]"
}

# TIMING MODELS
set delays {}
set netlist_ports {}
foreach corner $corners {
    set lines [session "Liberty $corner" [list CHECK_STEP model CHECK_CORNER $corner]]
    if {![llength $lines]} {
        continue
    }
    set messages [lsearch -all -inline -regexp $lines $::complaint]
    check "Liberty $corner reads" [expr {![llength $messages]}] \
        "[llength $messages] warnings or errors with the netlist [join [lrange $messages 0 2] {; }]"

    set ports {}
    set liberty_ports {}
    set clocked {}
    foreach line $lines {
        switch -regexp -matchvar match -- $line {
            {^port (\S+) (\S+) ([01])$} { dict set ports [lindex $match 1] [lrange $match 2 3] }
            {^liberty port (\S+)$} { lappend liberty_ports [lindex $match 1] }
            {^clocked (\S+) (.+)$} { dict set clocked [lindex $match 1] [lindex $match 2] }
            {^delay clk cell_valid (rise|fall) (\S+)$} { dict set delays $corner [lindex $match 1] [lindex $match 2] }
        }
    }
    set netlist_ports [dict keys $ports]
    set lacking [dict keys [dict filter $ports script {name value} {expr {![lindex $value 1]}}]]
    set extra {}
    foreach name $liberty_ports {
        if {![dict exists $ports $name]} {
            lappend extra $name
        }
    }
    set detail "[expr {[dict size $ports] - [llength $lacking]}] of [dict size $ports] netlist ports"
    if {[llength $lacking]} {
        append detail ", lacks [join [lrange $lacking 0 4] {, }]"
    }
    if {[llength $extra]} {
        append detail ", the model also has [join [lrange $extra 0 4] {, }]"
    }
    check "Liberty $corner has the netlist ports" [expr {[dict size $ports] && ![llength $lacking]}] $detail

    set outputs [dict keys [dict filter $ports script {name value} {expr {[lindex $value 0] eq "output"}}]]
    set unclocked {}
    foreach name $outputs {
        if {![dict exists $clocked $name]} {
            lappend unclocked $name
        }
    }
    set clocks [lsort -unique [concat {*}[dict values $clocked]]]
    set valid_arc [expr {[dict exists $clocked cell_valid] && "clk" in [dict get $clocked cell_valid]}]
    set timed {}
    foreach edge {rise fall} {
        if {[dict exists $delays $corner $edge]} {
            lappend timed [format "%s %.3f ns" $edge [dict get $delays $corner $edge]]
        }
    }
    set detail "[dict size $clocked] of [llength $outputs] outputs from [join $clocks { and }], clk to cell_valid [join $timed {, }]"
    if {[llength $unclocked]} {
        append detail ", none on [join [lrange $unclocked 0 4] {, }]"
    }
    check "Liberty $corner clock-to-output arcs" [expr {$valid_arc && $clocks eq {axi_aclk clk} && [llength $timed] == 2}] \
        $detail
}

set ordered [expr {[dict size $delays] == 3}]
set detail {}
foreach edge {rise fall} {
    if {!$ordered || ![dict exists $delays slow $edge] || ![dict exists $delays typ $edge] || ![dict exists $delays fast $edge]} {
        set ordered 0
        continue
    }
    set slow [dict get $delays slow $edge]
    set typ [dict get $delays typ $edge]
    set fast [dict get $delays fast $edge]
    set ordered [expr {$ordered && $slow > $typ && $typ > $fast}]
    lappend detail [format "%s %.3f, %.3f, %.3f ns" $edge $slow $typ $fast]
}
check "Liberty corners slow to fast" $ordered "clk to cell_valid at slow, typ, fast: [join $detail {; }]"

set missing {}
foreach name $netlist_ports {
    if {$name ni $lef_pins} {
        lappend missing $name
    }
}
set extra {}
foreach name $lef_pins {
    if {$name ni $netlist_ports} {
        lappend extra $name
    }
}
check "LEF pins are the netlist ports" [expr {[llength $netlist_ports] && ![llength $missing] && ![llength $extra]}] \
    "[llength $lef_pins] signal pins, [llength $netlist_ports] netlist ports [join [lrange $missing 0 2] {; }] [join [lrange $extra 0 2] {; }]"

# CONSTRAINTS
# A hand-off SDC must read with nothing but SDC commands and numbers, so that it needs no file of ours.
set sdc_commands {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
    set_clock_latency set_clock_transition set_clock_groups set_clock_gating_check set_max_delay set_min_delay
    set_false_path set_multicycle_path set_case_analysis set_timing_derate set_input_delay set_output_delay
    set_load set_driving_cell set_input_transition set_max_transition set_max_capacitance set_max_fanout
    set_disable_timing set_sense set_ideal_network set_data_check set_min_pulse_width set_units}
set object_commands {get_ports get_pins get_clocks get_cells get_nets get_lib_cells list all_inputs all_outputs
    all_clocks all_registers}

foreach corner $corners {
    foreach mode $modes {
        set name ${design}_${mode}_$corner.sdc
        set stream [open [view $name]]
        set statements {}
        set text ""
        set number 0
        while {[gets $stream line] >= 0} {
            incr number
            if {$text eq ""} {
                set first $number
            }
            if {[string index $line end] eq "\\"} {
                append text [string range $line 0 end-1]
                continue
            }
            append text $line
            if {[string trim $text] ne "" && ![string match "#*" [string trim $text]]} {
                lappend statements $first [string trim $text]
            }
            set text ""
        }
        close $stream

        set foreign {}
        set referenced {}
        set port_delays 0
        set unparsed {}
        foreach {line statement} $statements {
            set bare [regsub -all {\{[^\{\}]*\}} $statement {{}}]
            set command [lindex [split $statement] 0]
            set unknown {}
            foreach {match word} [regexp -all -inline {\[\s*(\S+)} $bare] {
                if {$word ni $object_commands} {
                    lappend unknown $word
                }
            }
            if {$command ni $sdc_commands || [llength $unknown] || [string first "\$" $bare] >= 0
                || [regexp {(^|[\s\[\{"])(/|~|\.\.?/)} $statement]
                || [regexp -nocase {\.(tcl|sdc|lib|lef|def|spef|gds|odb)\M} $bare]} {
                lappend foreign "line $line: [string range $statement 0 60]"
            }
            if {[string first "-reference_pin" $statement] >= 0} {
                lappend referenced "line $line"
            }
            if {$command in {set_input_delay set_output_delay}} {
                incr port_delays
                set words [regexp -all -inline {\[[^\]]*\]|\{[^\}]*\}|\S+} $statement]
                set value ""
                for {set index 1} {$index < [llength $words]} {incr index} {
                    set word [lindex $words $index]
                    if {$word in {-clock -reference_pin}} {
                        incr index
                    } elseif {[string index $word 0] ne "-" || [string is double -strict $word]} {
                        set value $word
                        break
                    }
                }
                if {![string is double -strict $value]} {
                    lappend unparsed "line $line: [string range $statement 0 60]"
                }
            }
        }
        check "SDC $mode $corner stand-alone" [expr {[llength $statements] && ![llength $foreign]}] \
            "[expr {[llength $statements] / 2}] statements, [llength $foreign] not plain SDC [join [lrange $foreign 0 2] {; }]"
        check "SDC $mode $corner port delays" [expr {$port_delays && ![llength $referenced] && ![llength $unparsed]}] \
            "$port_delays delays, [llength $referenced] with -reference_pin, [llength $unparsed] not a number [join [lrange [concat $referenced $unparsed] 0 2] {; }]"

        set lines [session "SDC $mode $corner reads" [list CHECK_STEP sdc CHECK_CORNER $corner CHECK_MODE $mode]]
        if {[llength $lines]} {
            set messages [lsearch -all -inline -regexp $lines $::complaint]
            check "SDC $mode $corner reads" [expr {![llength $messages]}] \
                "[llength $messages] warnings or errors in OpenSTA [join [lrange $messages 0 2] {; }]"
        }
    }
}

finish
