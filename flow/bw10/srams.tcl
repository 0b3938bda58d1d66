# Returns {lanes {0 {0 inst 1 inst} 1 {...} ...} l1 inst}. A lane bank is found by its master and by the
# lane and bank indices in its instance name (g_lane[n].u_lane.u_ram.g_bank[b].u_macro).
proc find_srams {block} {
    set lanes {}
    set l1 {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            RM_IHPSG13_2P_512x32_c2_bm_bist {
                if {![regexp {g_lane\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} [$inst getName] -> lane bank]} {
                    utl::error FLW 901 "Lane bank [$inst getName] has no lane and bank index in its name."
                }
                dict set lanes $lane $bank $inst
            }
            RM_IHPSG13_2P_256x32_c2_bm_bist {
                lappend l1 $inst
            }
        }
    }
    set found [lmap lane [lsort -integer [dict keys $lanes]] {
        list $lane [lsort -integer [dict keys [dict get $lanes $lane]]]
    }]
    set expected [lmap lane {0 1 2 3 4 5 6 7} {list $lane {0 1}}]
    if {$found ne $expected || [llength $l1] != 1} {
        utl::error FLW 902 "Expected banks 0 and 1 of lanes 0 to 7 and one L1 SRAM, found $found and\
            [llength $l1] L1 SRAM."
    }
    return [dict create lanes $lanes l1 [lindex $l1 0]]
}
