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

read_db build/cts/tree.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set start_count [llength [$block getInsts]]

# both modes at both corners, with the built tree
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
define_scene func_slow -mode func -liberty $slow
define_scene func_fast -mode func -liberty $fast
define_scene shift_slow -mode shift -liberty $slow
define_scene shift_fast -mode shift -liberty $fast

# propagated clocks; a mode's constraints are changed through one of its scenes, since set_mode
# leaves the command mode where the last read_sdc put it
foreach scene {shift_slow func_slow} {
    sta::set_cmd_scene [sta::find_scene $scene]
    set_propagated_clock [all_clocks]
}

# with both corners in one session the forwarded transmit clock takes the other corner's delays
# up to its divider, so its output hold reads 3 to 4 ns short; it is judged with one corner loaded
# and left out of the repair here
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

source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# the core clock's taps are balanced by delay on a trial global route, whose estimate gives each net the
# resistance of the layers it takes; balanced on the placement estimate, which gives every clock wire
# the same resistance, they came 0.8 ns apart at the global route (run 30); the trial route is dropped,
# since a second route or estimate in one session after edits stopped with EST-0104 or left nets
# without routes (EST-0026)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
global_route -allow_congestion -congestion_iterations 10
estimate_parasitics -global_routing
source flow/clock_cells.tcl
set taps {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_tap_* [$inst getName]]} {
        lappend taps $inst
    }
}
set latest [balance_taps $taps]

# the transmit divider's feed is taken from the trunk, above the delay stages that the balance adds
# below it, so it gets stages of its own up to 0.9 ns ahead of the latest tap; it led the core's mean
# by 1.29 ns after run 47's balance, over the 1.2 ns of port spread that shift allows
set divider_pin [get_pins [get_full_name [get_cells -hierarchical *tx_divider.toggle]]/CLK]
set divider_buffer [$block findInst divider_clock_buffer]
set divider_stages [expr {max(0, int(($latest - 0.9 - [get_property $divider_pin arrival_max_rise]) / 0.15))}]
lassign [$divider_buffer getLocation] x y
set input [$divider_buffer findITerm A]
set source [$input getNet]
for {set stage 0} {$stage < $divider_stages} {incr stage} {
    set input [clock_cell sg13g2_buf_2 clkbuf_divider_delay_$stage $x $y [list $input]]
}
$input connect $source
puts [format "divider: clock at %.3f ns before its %d delay stages, latest tap mean %.3f ns" \
    [get_property $divider_pin arrival_max_rise] $divider_stages $latest]
estimate_parasitics -placement

source flow/repair.tcl

# repair
remove_rebuffer_chains $block
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp
remove_rebuffer_chains $block
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05
set repair_count [llength [$block getInsts]]

# legalize
source flow/fence.tcl
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose
global_connect
write_db build/cts/gunnel_rc.odb

# reports
estimate_parasitics -placement
puts "cells: from the tree $start_count, repair [expr {$repair_count - $start_count}]"

# sram data and control inputs; the tied delay pins and the clocks are no endpoints
set sram_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set name [[$pin getMTerm] getName]
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![string match *_CLK $name] && ![string match *_DLY $name]} {
            lappend sram_inputs [get_pins [$inst getName]/$name]
        }
    }
}
puts "sram inputs: [llength $sram_inputs]"

# per scene; the timer's slacks are in seconds
foreach scene {func_slow func_fast shift_slow shift_fast} {
    set scene_object [sta::find_scene $scene]
    puts [format "%s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $scene \
        [expr {[sta::worst_slack_scene $scene_object max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene_object max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene_object min] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene_object min] * 1e9}]]
    report_clock_skew -setup -scenes $scene > build/cts/skew_$scene.rpt
    report_clock_skew -hold -scenes $scene >> build/cts/skew_$scene.rpt
    report_clock_latency -scenes $scene > build/cts/latency_$scene.rpt
    report_checks -path_delay min -scenes $scene -to $sram_inputs -group_path_count 20 -format end > build/cts/sram_hold_$scene.rpt
    report_checks -path_delay min -scenes $scene -to $sram_inputs -group_path_count 3 >> build/cts/sram_hold_$scene.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end > build/cts/timing_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -format end >> build/cts/timing_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/cts/electrical.rpt
