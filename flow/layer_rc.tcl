# PARASITICS AND ANALYSIS AS SIGN-OFF TAKES THEM
# Sourced by every stage when it loads the design (LAYER_PARASITICS_FILE), and by the flow's own reports.
#
# The kit's extraction rules (rcx_patterns.rules, the same file sign-off reads) are nominal. Sign-off
# times the slow corner with max RC and the fast corner with min RC, which it takes as the nominal
# extraction with every capacitance times 1.12 and 0.88, resistance as extracted (the spread of the
# kit's other rule sets). The flow times each corner the same way: the estimates of placement, clock
# tree and global route below, and the routed extraction (flow_read_corner_spefs in
# flow/rc_scales.tcl), which the final report and the ECO read.
source [file join [file dirname [info script]] rc_scales.tcl]

# Layer resistance and capacitance fitted to the kit's extraction rules on a routed frame_builder, about
# 6,000 nets (nominal). The platform's values put Metal2 and Metal3 at three to six times the extracted
# resistance and Metal5 at half the extracted capacitance, which balanced the clock branches against the
# wrong wires.
set ::flow_layer_rc {
    Metal1 8.54576E-03 1e-10
    Metal2 4.40E-04 1.00E-04
    Metal3 4.41E-04 1.34E-04
    Metal4 4.34E-04 1.51E-04
    Metal5 4.41E-04 1.91E-04
}
set ::flow_wire_rc {4.40E-04 1.40E-04}

foreach name [sta::scenes] {
    set scale [flow_rc_scale $name]
    foreach {layer res cap} $::flow_layer_rc {
        set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}] -corner $name
    }
    lassign $::flow_wire_rc res cap
    set_wire_rc -signal -resistance $res -capacitance [expr {$cap * $scale}] -corner $name
    set_wire_rc -clock -resistance $res -capacitance [expr {$cap * $scale}] -corner $name
}

# Cut resistance per via in kOhm, as the technology LEF gives it and sign-off sets it before extraction.
set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# Sign-off's analysis: on-chip variation (so that clock reconvergence pessimism is removed), with
# recovery, removal and clock-gating checks.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
