# usage: tclsh scripts/memory_table.tcl SKY130_NETLIST IHP_NETLIST
#        tclsh scripts/memory_table.tcl -level frame_builder_bw10 IHP_NETLIST
# frame_builder_bw10 has no sky130 level, so its table has the IHP rows only.

proc miss {message} {
    puts "MISS $message"
    puts "memory table: FAIL"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        miss "$path is missing"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Width and height of a LEF macro
proc lef_size {path cell} {
    set text [read_text $path]
    if {![regexp -indices -line "^MACRO\\s+$cell\\s*$" $text macro]} {
        miss "no MACRO $cell in $path"
    }
    set body [string range $text [lindex $macro 1] end]
    if {[regexp -indices -line "^\\s*END\\s+$cell\\s*$" $body end]} {
        set body [string range $body 0 [lindex $end 0]]
    }
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $body -> width height]} {
        miss "no SIZE for $cell in $path"
    }
    return [list $width $height]
}

# Area of a Liberty cell, given ahead of its first pin
proc liberty_area {path cell} {
    set text [read_text $path]
    if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text match]} {
        miss "no cell $cell in $path"
    }
    set body [string range $text [lindex $match 1] [expr {[lindex $match 1] + 20000}]]
    if {[regexp -indices {\mpin\s*\(} $body pin]} {
        set body [string range $body 0 [lindex $pin 0]]
    }
    if {![regexp {\marea\s*:\s*([0-9.]+)\s*;} $body -> area]} {
        miss "no area for $cell in $path"
    }
    return $area
}

# Instances of a cell in a netlist
proc instances {path cell} {
    return [regexp -all -line "^\\s*$cell\\s+\\S+\\s*\\(" [read_text $path]]
}

set level frame_builder
if {[lindex $argv 0] eq "-level"} {
    set level [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {$level eq "frame_builder" && [llength $argv] == 2} {
    set kits {ihp sky130}
    lassign $argv netlist(sky130) netlist(ihp)
} elseif {$level eq "frame_builder_bw10" && [llength $argv] == 1} {
    set kits {ihp}
    set netlist(ihp) [lindex $argv 0]
} else {
    puts "usage: tclsh scripts/memory_table.tcl SKY130_NETLIST IHP_NETLIST"
    puts "       tclsh scripts/memory_table.tcl -level frame_builder_bw10 IHP_NETLIST"
    exit 1
}
if {![info exists env(PDK_ROOT)]} {
    miss "PDK_ROOT is not set"
}

# KIT FILES
set ihp_sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ihp_cells $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sky130_sram $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sky130_cells $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# Each row: function, instances per function in each kit, then for each kit the cell, its LEF and
# its Liberty. The sky130 memories have typical Liberty only, and area is the same at every corner.
set rows [list \
    [list "Lane FIFO 1024x32" 8 16 \
        RM_IHPSG13_2P_1024x32_c2_bm_bist $ihp_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
        $ihp_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
        sky130_sram_2kbyte_1rw1r_32x512_8 $sky130_sram/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
        $sky130_sram/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib] \
    [list "L1 pages 256x32" 1 1 \
        RM_IHPSG13_2P_256x32_c2_bm_bist $ihp_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
        $ihp_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
        sky130_sram_1kbyte_1rw1r_32x256_8 $sky130_sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
        $sky130_sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib] \
    [list "Clock gate" 0 0 \
        sg13g2_slgcp_1 $ihp_cells/lef/sg13g2_stdcell.lef $ihp_cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        sky130_fd_sc_hd__sdlclkp_1 $sky130_cells/lef/sky130_fd_sc_hd.lef \
        $sky130_cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]]

# With FB_BW10 each lane FIFO is two 512x32 banks.
if {$level eq "frame_builder_bw10"} {
    lset rows 0 [list "Lane FIFO 1024x32" 16 0 \
        RM_IHPSG13_2P_512x32_c2_bm_bist $ihp_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
        $ihp_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib {} {} {}]
}

# TABLE
puts "memory table: memory and clock-gate mapping, sizes from the kits' LEF, areas from their Liberty,"
if {$level eq "frame_builder"} {
    puts "counts from $netlist(ihp) (IHP) and $netlist(sky130) (sky130)"
} else {
    puts "counts from $netlist(ihp) (IHP, $level)"
}
puts ""
set format "| %-17s | %-6s | %-33s | %-15s | %10s | %5s | %11s |"
set rule "|[string repeat - 19]|[string repeat - 8]|[string repeat - 35]|[string repeat - 17]|[string repeat - 12]|[string repeat - 7]|[string repeat - 13]|"
puts [format $format Function Kit Cell "Size (um)" "Area (um2)" Count "Total (mm2)"]
puts $rule

set totals(ihp) 0.0
set totals(sky130) 0.0
set counts {}
foreach row $rows {
    lassign $row function expected(ihp) expected(sky130) \
        cell(ihp) lef(ihp) liberty(ihp) cell(sky130) lef(sky130) liberty(sky130)
    foreach kit $kits {
        lassign [lef_size $lef($kit) $cell($kit)] width height
        set area [liberty_area $liberty($kit) $cell($kit)]
        set count [instances $netlist($kit) $cell($kit)]
        if {$expected($kit) > 0 && $count != $expected($kit)} {
            miss "$netlist($kit) has $count $cell($kit), expected $expected($kit)"
        }
        if {$count == 0} {
            miss "$netlist($kit) has no $cell($kit)"
        }
        if {abs($width * $height - $area) > 0.01 * $area} {
            puts "note: $cell($kit) LEF outline [format %.2f [expr {$width * $height}]] um2 differs from its Liberty area $area um2"
        }
        set total [expr {$count * $area / 1e6}]
        set totals($kit) [expr {$totals($kit) + $total}]
        dict set counts $function $kit $count
        set label [expr {$kit eq "ihp" ? $function : ""}]
        set kit_name [expr {$kit eq "ihp" ? "IHP" : "sky130"}]
        puts [format $format $label $kit_name $cell($kit) "$width x $height" [format %.2f $area] $count [format %.4f $total]]
    }
    if {"sky130" in $kits && [dict get $counts $function ihp] != [dict get $counts $function sky130] \
        && $expected(ihp) == 0} {
        miss "$function count differs between the netlists"
    }
}
puts $rule
puts [format $format "Total" "IHP" "" "" "" "" [format %.4f $totals(ihp)]]
if {"sky130" in $kits} {
    puts [format $format "" "sky130" "" "" "" "" [format %.4f $totals(sky130)]]
}
puts ""
puts "memory table: PASS"
