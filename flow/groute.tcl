source flow/liberty.tcl

# fast corner; every Liberty file must be read before the first scene is defined
set fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach macro $macros {
    lappend fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
foreach file $fast {
    read_liberty $file
}
set slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro $macros {
    lappend slow $sram/lib/${macro}_slow_1p08V_125C.lib
}

read_db build/cts/gunnel_rc.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set start_count [llength [$block getInsts]]

# both modes at both corners
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
define_scene func_slow -mode func -liberty $slow
define_scene func_fast -mode func -liberty $fast
define_scene shift_slow -mode shift -liberty $slow
define_scene shift_fast -mode shift -liberty $fast
foreach scene {shift_slow func_slow} {
    sta::set_cmd_scene [sta::find_scene $scene]
    set_propagated_clock [all_clocks]
}

# the forwarded transmit clock takes the other corner's delays up to its divider in a session with
# both corners, so the transmit outputs' hold is judged with one corner loaded, as after the tree
set_false_path -hold -to [get_ports {tx_valid tx_start tx_data[*]}]

# for the same reason the divided clock's hold against the core clock reads up to 1.6 ns short at the
# fast corner here, and its repair stalls the rest; those paths are judged with one corner loaded
sta::set_cmd_scene [sta::find_scene func_fast]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_div_clk]
set_false_path -hold -from [get_clocks tx_div_clk] -to [get_clocks core_clk]

# and at the slow corner the strobe takes the fast latency, so those paths' setup reads up to 1.1 ns
# short (run 22); they are repaired in the ECO's slow pass, with one corner loaded
sta::set_cmd_scene [sta::find_scene func_slow]
set_false_path -setup -from [get_clocks core_clk] -to [get_clocks tx_div_clk]
set_false_path -setup -from [get_clocks tx_div_clk] -to [get_clocks core_clk]

# the trunk and tap nets run long on Metal3 and Metal4 under their double-width rule, and some of their
# gates broke the antenna rule after detailed routing; the router's diode repair then routed those nets
# again and stopped in its maze search (GRT-0183, run 45), so every load of a net with that rule gets a
# diode beside it before the first global route
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set clock_diodes 0
set diode_loads {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set diode [odb::dbInst_create $block $diode_master clock_diode_$clock_diodes]
        [$diode findITerm A] connect $net
        $diode setLocation {*}[[$pin getInst] getLocation]
        $diode setPlacementStatus PLACED
        lappend diode_loads $diode [$pin getInst]
        incr clock_diodes
    }
}
source flow/fence.tcl
detailed_placement -max_displacement {1000 400}

# diodes join a channel's fence like any other cell there (flow/fence.tcl); outside it they were
# legalized out of the channels, 77 of them over 30 um from their load and the farthest 318 um (run 47)
set far_diodes 0
foreach {diode load} $diode_loads {
    lassign [$diode getLocation] diode_x diode_y
    lassign [$load getLocation] load_x load_y
    if {abs($diode_x - $load_x) + abs($diode_y - $load_y) > 30 * [$block getDbUnitsPerMicron]} {
        incr far_diodes
    }
}
check_placement -verbose
global_connect
puts "clock diodes: $clock_diodes, $far_diodes of them over 30 um from their load"
set start_count [llength [$block getInsts]]

# global route; the bank channels carry each pair's buses out sideways on Metal3 and Metal5, and with
# Metal3 derated by half their mouths filled and about 75 nets crossed the banks instead (run 17), so
# the horizontal layers keep most of their tracks; Metal2, the pin layer, stays the lightest
source flow/rc.tcl
# clock nets stay off Metal2, whose estimated resistance (2.5 ohm/um) is four times that of Metal4 and
# Metal5, so that the trunk's delay follows its length rather than the layers it happens to take
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file build/groute/congestion.rpt -verbose

# repair with global-route parasitics
estimate_parasitics -global_routing

# the tree stage's last setup repair can leave a chain of its own (45 rebuffer cells, -2.10 ns on
# the trial route of run 47's placement with run 48's tree), so chains go first here too
source flow/repair.tcl
remove_rebuffer_chains $block
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp
remove_rebuffer_chains $block
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05
set repair_count [llength [$block getInsts]]

# legalize, and route again only the nets that moved
global_route -start_incremental
source flow/fence.tcl
detailed_placement -max_displacement {1000 400}
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file build/groute/congestion_repair.rpt

# reports, with the repaired global routes
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
    set scene_object [sta::find_scene $scene]
    puts [format "%s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $scene \
        [expr {[sta::worst_slack_scene $scene_object max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene_object max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene_object min] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene_object min] * 1e9}]]
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end > build/groute/timing_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> build/groute/timing_$scene.rpt
    report_checks -path_delay max -scenes $scene -format full_clock_expanded -fields {fanout cap slew} >> build/groute/timing_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/groute/electrical.rpt

# antennas: only layer jumpers here, because rerouting the nets of inserted diodes ran for over half an
# hour without an end at this stage's overflow; diodes follow detailed routing
repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 30
check_antennas -report_file build/groute/antenna.rpt

puts "cells: from the tree $start_count, repair [expr {$repair_count - $start_count}]"
write_db build/groute/gunnel_rc.odb
write_guides build/groute/gunnel_rc.guide

