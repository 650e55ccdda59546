source flow/liberty.tcl
read_db build/pdn/gunnel_rc.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# both modes at the slow corner
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
set slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro $macros {
    lappend slow $sram/lib/${macro}_slow_1p08V_125C.lib
}
define_scene func_slow -mode func -liberty $slow
define_scene shift_slow -mode shift -liberty $slow
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# timing-driven placement stays off on this kit
global_placement -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

source flow/stitch.tcl
source flow/reset_tree.tcl

# both modes hold scan_en and test_mode, so repair would leave their nets alone: free them for it
estimate_parasitics -placement
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -slew_margin 20 -cap_margin 20
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports {scan_en test_mode}]
}

# setup repair before legalizing, so that the clock tree starts from the logic's own slack
source flow/repair.tcl
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
remove_rebuffer_chains $block

# repair buffers that landed in a bank channel join its fence, so that legalizing keeps them there
foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] eq "CORE"
            && $x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
            $group addInst $inst
        }
    }
}

# buffers that repair puts over the column must travel past half a bank to a row
detailed_placement -max_displacement {1000 400}

# legalizing moves some repair buffers hundreds of microns, which undoes the sizing along their nets,
# so repair again on the legal placement and legalize the few cells that this adds
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose
global_connect
write_db build/place/gunnel_rc.odb

# reports at the slow corner, 5% derate and 0.22 ns uncertainty, as the constraints give them
estimate_parasitics -placement
report_design_area
report_cell_usage -file build/place/cells.rpt
report_checks -path_delay max -scenes func_slow -format end -group_path_count 5 > build/place/timing_func.rpt
report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {slew cap fanout} >> build/place/timing_func.rpt
report_checks -path_delay max -scenes shift_slow -format end -group_path_count 5 > build/place/timing_shift.rpt
report_checks -path_delay max -scenes shift_slow -group_path_count 3 >> build/place/timing_shift.rpt
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/place/electrical.rpt

# every endpoint is constrained in both modes; a forwarded clock's own port is a clock source, no endpoint
foreach scene {func_slow shift_slow} {
    sta::set_cmd_scene [sta::find_scene $scene]
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend sources [get_full_name $pin]
        }
    }
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set lines [split [sta::redirect_string_end] "\n"]
    set loose [lmap line $lines {expr {[string match "  *" $line] && [string trim $line] ni $sources ? [string trim $line] : [continue]}}]
    if {[llength $loose] > 0} {
        error "[llength $loose] unconstrained endpoints in $scene, such as [lrange $loose 0 4]"
    }
}

# every supply pin of every instance is on its net
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            error "[$inst getName]/[[$pin getMTerm] getName] is on no supply net"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS
