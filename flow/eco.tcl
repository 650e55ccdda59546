source flow/liberty.tcl

# one corner a pass, because with two corners loaded the divided transmit clock takes the other
# corner's latency up to its divider, and its paths to and from the core clock are misjudged both
# ways; a slow pass repairs slew, setup and hold, and a fast pass hold alone
set pass $::env(ECO_CORNER)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set judged $::env(ECO_SPEF)
set reports [file rootname $output]
file mkdir $reports

set corner_libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]
foreach macro $macros {
    dict lappend corner_libraries slow $sram/lib/${macro}_slow_1p08V_125C.lib
    dict lappend corner_libraries fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
if {$pass ne "slow"} {
    foreach file [dict get $corner_libraries $pass] {
        read_liberty $file
    }
}

read_db $input
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# every cell as routed, to find afterwards what the ECO added, resized or moved
remove_fillers
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_count [llength [$block getInsts]]

# the global router keeps every routed net and routes only those that the ECO changes
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
global_route -start_incremental -allow_congestion -congestion_iterations 10

source flow/eco_edits.tcl

# both modes on the input's extraction, made in a session of its own (flow/eco_extract.tcl); a net that
# the ECO adds or splits has no parasitics until the next extraction (EST-0027)
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
read_spef -name $pass $judged
foreach mode {func shift} {
    define_scene ${mode}_$pass -mode $mode -liberty [dict get $corner_libraries $pass] -spef $pass
}
foreach mode {shift func} {
    sta::set_cmd_scene [sta::find_scene ${mode}_$pass]
    set_propagated_clock [all_clocks]
}
source flow/rc.tcl

# the taps are not balanced again here: judged on the input's extraction right after the fanout split,
# whose clones' nets have no parasitics yet, a balance round took the core skew from 0.32 ns on the
# routed layout to 0.98 ns (run 32)
if {$::env(ECO_EDITS)} {
    test_enable_tree $block
    split_clock_fanout $block
}

# repair with margins for the routes that the changed nets will take (0.1 ns of setup, since a
# margin of 0.05 ns ended run 47 at exactly +0.050 ns); the sizing passes aim at 0.15 ns and the hold
# pass at 0.055 ns, because the passes stop at their margin and run 55 ended below Release 2.0's
# +0.147 and +0.052 ns; a sizing pass (ECO_KIND size)
# adds no cell and no net, so every net keeps the parasitics of its extraction, and it leaves hold alone;
# a hold pass (ECO_KIND hold) puts delay cells only where the slow corner's setup has room for them; a
# last sizing pass (ECO_KIND stages) also buffers slow stages whose driver has no stronger size
set kind $::env(ECO_KIND)
if {$kind eq "hold"} {
    guarded_hold_fix $block $::env(ECO_SETUP) 1.0 0.055 2.5
} elseif {$kind eq "size" || $kind eq "stages"} {
    puts "eco: [upsize_limit_drivers $block 3] drivers sized up or buffered for slew and capacitance"
    if {$kind eq "stages"} {
        puts "eco: [buffer_slow_stages $block 0.6] slow stages buffered"
    }
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -setup_margin 0.15
} else {
    # the nets that the repair adds or splits get placement estimates, and every other net keeps its
    # extraction: with neither, repair_design sized its buffers for the pins alone (a sg13g2_buf_1 drove
    # 0.25 pF at 1.59 ns of slew once extracted, setup -0.88 ns after this pass in run 29);
    # estimate_parasitics replaces the scenes' parasitics with its own, named after each scene, so the
    # extraction is read into those
    if {$pass eq "slow"} {
        estimate_parasitics -placement
        foreach scene [list func_$pass shift_$pass] {
            read_spef -name $scene $judged
        }
        repair_design -slew_margin 10 -cap_margin 10

        # with buffer removal, setup repair stopped in its first round (GRT-0703)
        repair_timing -setup -skip_buffer_removal -skip_last_gasp -setup_margin 0.1
    } else {
        # the SRAM inputs' slew limit is tighter at the fast corner (0.38 ns), where run 59 left a bank
        # input at 0.383 ns, 564 um from its buffer
        estimate_parasitics -placement
        foreach scene [list func_$pass shift_$pass] {
            read_spef -name $scene $judged
        }
        repair_design -slew_margin 10 -cap_margin 10
    }
    repair_timing -hold -hold_margin 0.05
}

# nets that this session judges without parasitics
report_parasitic_annotation

# legalize the new and resized cells around the others, which stay where they were routed
set locked {}
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr touched
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# the trunk and tap nets, on their non-default rule, are routed again in every pass: read back from a
# database that an ECO pass had written, their wires left pins unvisited and the router stopped with
# DRT-0206 (run 34)
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
        incr unrouted
    }
}
puts "eco: [llength [$block getInsts]] cells, [expr {[llength [$block getInsts]] - $start_count}] added, $touched placed again, $unrouted nets to route"

# the detailed router keeps every wire that it finds and routes the rest; it refuses guides that the
# global router marked congested (DRT-0352), and guides read back from a file carry no such mark
proc route_changed_nets {reports} {
    write_guides $reports/gunnel_rc.guide
    read_guides $reports/gunnel_rc.guide
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 10 -verbose 1
}
# Metal1 only for pin access, as in the route stage
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
route_changed_nets $reports

# rerouted nets can break the antenna rule again; diodes and one more route each round
for {set round 0} {$round < 2 && [check_antennas -report_file $reports/antenna_$round.rpt] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    check_placement -verbose
    global_connect
    route_changed_nets $reports
}
check_antennas -report_file $reports/antenna.rpt

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $output
