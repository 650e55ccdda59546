source flow/liberty.tcl

set eco build/latency
set reports $eco/route
file mkdir $reports
read_db $eco/place.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# the routing of Release 1.1, kept; the nets that the cone and place stages changed are routed again
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
global_route -start_incremental -allow_congestion -congestion_iterations 10

# those stages ran in sessions of their own, so the incremental router learns of each changed net
# here: an old net loses its wires and is reconnected, and a net that the cone stage created is made
# again, since the router skips a net without wires that it did not see created
set channel [open $eco/cones/touched.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
set changed 0
set created 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the database"
    }
    set iterms [$net getITerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    } else {
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        incr created
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    incr changed
}
# the trunk and tap nets, on their non-default rule, are routed again too, as in every pass of Release
# 1.1's ECO (DRT-0206 on their wires read back from a database)
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
puts "eco route: $changed nets routed again, $created of them new"

proc route_changed_nets {reports} {
    write_guides $reports/gunnel_rc.guide
    read_guides $reports/gunnel_rc.guide
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 10 -verbose 1
}
route_changed_nets $reports

# diodes and one more route where the new wires break the antenna rule
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/antenna_$round.rpt] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    check_placement -verbose
    global_connect
    route_changed_nets $reports
}
check_antennas -report_file $reports/antenna.rpt

# a net that no router took would stay open
set open 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        puts "eco route: [$net getName] is not routed"
        incr open
    }
}
if {$open > 0} {
    error "$open nets are not routed"
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $eco/route.odb
