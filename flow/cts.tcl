source flow/liberty.tcl
read_db build/place/gunnel_rc.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source flow/clock_cells.tcl
set start_count [llength [$block getInsts]]

# both modes at the slow corner, where the tree is built
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
set slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro $macros {
    lappend slow $sram/lib/${macro}_slow_1p08V_125C.lib
}
define_scene func_slow -mode func -liberty $slow
define_scene shift_slow -mode shift -liberty $slow
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# placement's repair buffers on clock nets
set clock_nets {}
foreach port {core_clk rx_clk ring_clk} {
    foreach pin [[[$block findBTerm $port] getNet] getITerms] {
        set core_side [[$pin getInst] findITerm p2c]
        if {$core_side ne "NULL"} {
            lappend clock_nets [$core_side getNet]
        }
    }
}
foreach mux [get_cells -hierarchical *clock_mux.mux] {
    lappend clock_nets [[[$block findInst [get_full_name $mux]] findITerm X] getNet]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
}
set clock_buffers {}
while {[llength $clock_nets] > 0} {
    set clock_nets [lassign $clock_nets net]
    foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[$sink isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend clock_buffers [$inst getName]
            lappend clock_nets [[$inst findITerm X] getNet]
        }
    }
}
puts "clock buffers from placement: [llength $clock_buffers]"
if {[llength $clock_buffers] > 0} {
    remove_buffers [get_cells $clock_buffers]
}

# the sram clocks come off their nets, each noting its nearest register on the same net, and are fed
# from an earlier point of that register's branch once the trees are built
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[[$pin getMTerm] getName] ni {A_CLK B_CLK} || $net eq "NULL"} {
            continue
        }
        lassign [$pin getAvgXY] found x y
        set nearest ""
        set best_distance 1e12
        foreach sink [$net getITerms] {
            set master [[$sink getInst] getMaster]
            if {[$sink isInputSignal] && ![$master isBlock] && [[$sink getMTerm] getName] eq "CLK"
                && ![string match sg13g2_slgcp* [$master getName]]} {
                lassign [[$sink getInst] getLocation] sink_x sink_y
                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set nearest $sink
                }
            }
        }
        lappend sram_clocks $pin $nearest
        $pin disconnect
    }
}

proc nearest_register {pin} {
    lassign [[$pin getInst] getLocation] x y
    set nearest ""
    set best_distance 1e15
    foreach sink [[$pin getNet] getITerms] {
        if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK" && $sink ne $pin
            && ![string match sg13g2_slgcp* [[[$sink getInst] getMaster] getName]]} {
            lassign [[$sink getInst] getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set nearest $sink
            }
        }
    }
    return $nearest
}

# the transmit divider comes off the tree: as a sink its output, and the whole transmit tree behind the
# mux, ran 2.2 ns behind the core registers (run 21)
set divider [[$block findInst [get_full_name [get_cells -hierarchical *tx_divider.toggle]]] findITerm CLK]
set divider_reference [nearest_register $divider]
$divider disconnect

# the clock muxes' test inputs come off as well, because as its sinks they would be balanced
# with the registers, and every other domain would then run a whole tree behind the core in shift
set shift_inputs {}
foreach mux [get_cells -hierarchical *clock_mux.mux] {
    set pin [[$block findInst [get_full_name $mux]] findITerm A1]
    lappend shift_inputs $pin [nearest_register $pin]
    $pin disconnect
}

# core clock distribution
#
# every core register sits the same number of stages below the pad: root, trunk levels, tap, head,
# head buffer, leaf; a head is a clock gate, or a buffer that stands in for one over free registers,
# so that gated and free registers see the same stages and a closed gate stops the tree below it
set core_pad [$block findInst u_pad_n_core_clk]
set core_root [[$core_pad findITerm p2c] getNet]
set free_sinks {}
set gates {}
foreach pin [$core_root getITerms] {
    if {![$pin isInputSignal]} {
        continue
    }
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    } else {
        lappend free_sinks $pin
    }
}
puts "core clock: [llength $free_sinks] free sinks, [llength $gates] clock gates"

# items are {object x y}; halves along the longer side until a part has at most COUNT items and spans
# at most SPAN microns, so that parts of one level stay alike in load
proc bisect {items count span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 1 || ([llength $items] <= $count && max($width, $height) <= $span * $::dbu)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $count $span] [bisect [lrange $sorted $half end] $count $span]]
}

proc pin_item {pin} {
    lassign [[$pin getInst] getLocation] x y
    return [list $pin $x $y]
}

proc centre {items} {
    set x [expr {round([tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
    set y [expr {round([tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 2}]] / double([llength $items]))}]
    return [list $x $y]
}

# a part whose centre falls on a macro or its halo is placed at its member nearest that centre instead;
# legalizing had moved such taps off a rate-buffer bank to the column's edge, up to 425 um from their
# heads, and the latest of them set the whole tree's insertion after the tap balance (run 47)
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set reach [expr {20 * $dbu}]
        lappend macro_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
}
proc open_point {items} {
    lassign [centre $items] x y
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
            continue
        }
        set best_distance 1e15
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set point [lrange $item 1 2]
            }
        }
        return $point
    }
    return [list $x $y]
}

# leaves: at most eight register clock pins within 100 um on a sg13g2_buf_4
set leaf_index 0
proc build_leaves {pins} {
    set leaves {}
    foreach group [bisect [lmap pin $pins {pin_item $pin}] 8 100] {
        lassign [open_point $group] x y
        set input [clock_cell sg13g2_buf_4 clkbuf_leaf_$::leaf_index $x $y [lmap item $group {lindex $item 0}]]
        lappend leaves [list $input $x $y]
        incr ::leaf_index
    }
    return $leaves
}

# heads: at most seven leaves within 200 um, each group under a head buffer (sg13g2_buf_8) beside its head
# cell; a gate's registers are split by their own leaves, so each clone of the gate serves one group
set heads {}
set clone_index 0
set head_index 0
foreach gate $gates {
    set registers {}
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$pin isInputSignal]} {
            lappend registers $pin
        }
    }
    if {[llength $registers] == 0} {
        continue
    }
    set groups [bisect [build_leaves $registers] 7 200]
    foreach group $groups {
        lassign [open_point $group] x y
        if {$group eq [lindex $groups 0]} {
            set head $gate
            set head_net [[$gate findITerm GCLK] getNet]
        } else {
            set head [odb::dbInst_create $block [$gate getMaster] clock_gate_clone_$clone_index]
            set head_net [odb::dbNet_create $block clock_gate_clone_${clone_index}_clock]
            $head_net setSigType CLOCK
            foreach pin [$gate getITerms] {
                set name [[$pin getMTerm] getName]
                if {$name ne "GCLK" && [$pin getNet] ne "NULL" && ![$pin isSpecial]} {
                    [$head findITerm $name] connect [$pin getNet]
                }
            }
            [$head findITerm GCLK] connect $head_net
            incr clone_index
        }
        $head setLocation $x $y
        $head setPlacementStatus PLACED
        set buffer_input [clock_cell sg13g2_buf_8 clkbuf_head_$head_index $x $y [lmap item $group {lindex $item 0}]]
        foreach pin [$head_net getITerms] {
            if {[$pin isInputSignal] && $pin ne $buffer_input} {
                error "[$head_net getName] still drives [[$pin getInst] getName]"
            }
        }
        $buffer_input connect $head_net
        lappend heads [list [$head findITerm CLK] $x $y]
        incr head_index
    }
    if {[llength $groups] > 1} {
        puts "[$gate getName]: [llength $registers] registers, [llength $groups] gates"
    }
}
puts "clock gate clones: $clone_index"

# free registers, and the lockup latches that join the core clock's chains, under heads of their own
foreach group [bisect [build_leaves $free_sinks] 7 200] {
    lassign [open_point $group] x y
    set buffer_input [clock_cell sg13g2_buf_8 clkbuf_head_$head_index $x $y [lmap item $group {lindex $item 0}]]
    set head_input [clock_cell sg13g2_buf_1 clkbuf_free_$head_index $x $y [list $buffer_input]]
    lappend heads [list $head_input $x $y]
    incr head_index
}
puts "core clock: $leaf_index leaves, $head_index heads"

# taps: at most seven heads within 400 um on a sg13g2_buf_8; then the trunk joins up to four taps, or four
# nodes of the level below, on a sg13g2_buf_16 at their centre, level by level up to one node at the
# centre of the core's registers, which the root buffer below the pad drives alone
set channels {}
foreach region [$block getRegions] {
    if {[string match channel_* [$region getName]]} {
        lappend channels [lindex [$region getBoundaries] 0]
    }
}

# heads in each bank channel, west of the bank column and east of it are grouped apart, so that no tap
# net crosses the banks; in run 49 the latest taps drove heads on both sides of the column
set column_middle [expr {([tcl::mathfunc::min {*}[lmap box $channels {$box xMin}]] \
    + [tcl::mathfunc::max {*}[lmap box $channels {$box xMax}]]) / 2}]
set zones [dict create]
foreach head $heads {
    lassign $head pin x y
    set zone [expr {$x < $column_middle ? "west" : "east"}]
    foreach box $channels {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set zone $box
        }
    }
    dict lappend zones $zone $head
}
set taps {}
set index 0
dict for {zone members} $zones {
    foreach group [bisect $members 7 400] {
        lassign [open_point $group] x y
        lappend taps [list [clock_cell sg13g2_buf_8 clkbuf_tap_$index $x $y [lmap item $group {lindex $item 0}]] $x $y]
        incr index
    }
}
puts "core clock: [llength $taps] taps in [dict size $zones] zones"

# a trunk node whose centre falls on a rate-buffer bank moves to the middle of the nearest bank channel,
# where legalizing keeps it in the channel's fence, rather than out to the column's edge
proc trunk_point {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] || $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
            continue
        }
        set best ""
        foreach channel $::channels {
            if {$x >= [$channel xMin] && $x <= [$channel xMax]} {
                set middle [expr {([$channel yMin] + [$channel yMax]) / 2}]
                if {$best eq "" || abs($middle - $y) < abs($best - $y)} {
                    set best $middle
                }
            }
        }
        if {$best ne ""} {
            return [list $x $best]
        }
    }
    return [list $x $y]
}

set level_nodes $taps
set trunk_nets {}
set level 1
while {[llength $level_nodes] > 1} {
    set nodes {}
    set index 0
    foreach group [bisect $level_nodes 4 100000] {
        lassign [trunk_point {*}[centre $group]] x y
        set input [clock_cell sg13g2_buf_16 clkbuf_trunk_${level}_$index $x $y [lmap item $group {lindex $item 0}]]
        lappend trunk_nets [[[$input getInst] findITerm X] getNet]
        lappend nodes [list $input $x $y]
        incr index
    }
    puts "core clock trunk level $level: [llength $nodes] nodes"
    set level_nodes $nodes
    incr level
}

# the root sits in the first row below the pad, so that the pad's p2c pin drives one short wire
set pad_box [$core_pad getBBox]
set core [$block getCoreArea]
set root_input [clock_cell sg13g2_buf_16 clkbuf_root [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}] \
    [expr {[$core yMax] - 3780}] [lmap node $level_nodes {lindex $node 0}]]
$root_input connect $core_root
set root_net [[[$root_input getInst] findITerm X] getNet]
lappend trunk_nets $root_net

# the trunk and the tap nets are routed twice as wide and twice as far apart as a signal, for their
# long runs; the nets below them stay within 200 um
create_ndr -name clock_trunk -width {Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4} \
    -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
foreach tap $taps {
    lappend trunk_nets [[[[lindex $tap 0] getInst] findITerm X] getNet]
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "core clock: [llength $trunk_nets] nets on the trunk rule"

# receive, ring and transmit trees by the tree builder, on the mux outputs and the ring's gates; the
# kit's fanout limit of 8 holds on clock nets too
set other_nets {}
foreach mux [get_cells -hierarchical *clock_mux.mux] {
    set net [[[$block findInst [get_full_name $mux]] findITerm X] getNet]
    lappend other_nets [$net getName]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend other_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
}
sta::set_cmd_scene [sta::find_scene func_slow]
clock_tree_synthesis -clk_nets $other_nets -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -apply_ndr none -library sg13g2_stdcell_slow_1p08V_125C \
    -dont_use_dummy_load -obstruction_aware -balance_levels

# the tree builder shares the sinks out among its leaves by count and left some up to 1,060 um from
# their leaf (run 55: both reset synchronizer flops of the transmit domain, at 178 ps of clock slew);
# a register more than 150 um from its leaf moves to the nearest leaf of the same tree and level that
# has fewer than eight loads, so that its depth stays the same
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_(\d+)_\d+_(?:\d+_|_leaf_)(.*)$} [$net getName] all level tree]} {
        continue
    }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && ![string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            dict lappend leaves "$tree $level" [list $net $x $y]
            break
        }
    }
}
set rehomed 0
dict for {key members} $leaves {
    foreach member $members {
        lassign $member net x y
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal] || [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
                continue
            }
            lassign [[$pin getInst] getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance <= 150 * $dbu} {
                continue
            }
            set best $net
            foreach other $members {
                lassign $other other_net other_x other_y
                set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
                if {$other_distance < $distance && [loads $other_net] < 8} {
                    set distance $other_distance
                    set best $other_net
                }
            }
            if {$best ne $net} {
                $pin disconnect
                $pin connect $best
                incr rehomed
            }
        }
    }
}

# a register still more than 300 um from its leaf gets a sg13g2_buf_8 halfway along the wire, whose
# two halves each keep the clock slew in bounds; the repeater hangs on the net above the leaf where that
# has room, so the register keeps its depth (hung on the leaf's own net in run 59, a stage more gave the
# receive and transmit clocks 0.22 and 0.35 ns of skew)
set repeaters 0
dict for {key members} $leaves {
    foreach member $members {
        lassign $member net x y
        set far {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal] || [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
                continue
            }
            lassign [[$pin getInst] getLocation] sink_x sink_y
            if {abs($sink_x - $x) + abs($sink_y - $y) > 300 * $dbu} {
                lappend far [list $pin $sink_x $sink_y]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        set source $net
        set upper [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        if {$upper ne "NULL" && [$upper getFirstOutput] ne "NULL"} {
            set source $upper
            lassign [[[$upper getFirstOutput] getInst] getLocation] x y
        }
        foreach group [bisect $far 8 100] {
            if {$source ne $net && [loads $source] >= 8} {
                set source $net
                lassign [[[$net getFirstOutput] getInst] getLocation] x y
            }
            lassign [centre $group] far_x far_y
            set input [clock_cell sg13g2_buf_8 clkbuf_far_$repeaters [expr {($x + $far_x) / 2}] [expr {($y + $far_y) / 2}] \
                [lmap item $group {lindex $item 0}]]
            $input connect $source
            incr repeaters
        }
    }
}

# leaves that the moves left without loads come out, with any buffer above them left the same way;
# run 59 kept two such receive leaves, which drove nothing
set removed 0
set idle [lmap member [concat {*}[dict values $leaves]] {[lindex $member 0] getName}]
while {[llength $idle] > 0} {
    set idle [lassign $idle name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads $net] > 0 || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set buffer [[$net getFirstOutput] getInst]
    if {![string match clkbuf_* [$buffer getName]]} {
        continue
    }
    set upper [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    if {$upper ne "NULL" && [string match clknet_* [$upper getName]]} {
        lappend idle [$upper getName]
    }
}
puts "tree builder's sinks: $rehomed moved to a nearer leaf, $repeaters repeaters, $removed idle buffers removed"
set tree_count [llength [$block getInsts]]

# propagated clocks; a mode's constraints are changed through one of its scenes, since set_mode
# leaves the command mode where the last read_sdc put it
foreach scene {shift_slow func_slow} {
    sta::set_cmd_scene [sta::find_scene $scene]
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement


# each sram clock, the transmit divider and each mux's test input is fed from the point of its nearest
# register's branch that runs LEAD ns ahead of the register, through a buffer of its own beside it; a net
# with eight loads is passed for the one above it, to keep the kit's fanout limit; the test inputs were
# fed from the root, whose net then ran to all three muxes (1.3 ns of wire delay at the fast corner and
# hold -1.06 ns at the receive capture registers in shift, run 30's placement estimate)
proc early_net {register lead} {
    set chosen [$register getNet]
    set leaf [[$chosen getFirstOutput] getInst]
    set leaf_arrival [get_property [get_pins [$leaf getName]/X] arrival_max_rise]
    while {true} {
        set driver [[$chosen getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set ahead [expr {$leaf_arrival - [get_property [get_pins [$driver getName]/X] arrival_max_rise]}]
        if {$ahead >= $lead - 0.12 && [loads $chosen] < 8} {
            break
        }
        set chosen [[$driver findITerm A] getNet]
    }
    return $chosen
}

# each feed is connected as soon as its point is chosen, so that the next one sees its load; chosen all
# before any was connected, two feeds that shared a nearest register gave one tap and two trunk nets
# nine loads (run 32)
proc feed {pin register lead master name} {
    set chosen [early_net $register $lead]
    lassign [$pin getAvgXY] found x y
    set input [clock_cell $master $name $x $y [list $pin]]
    $input connect $chosen
    puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] from [$chosen getName]"
}
set index 0
foreach {pin register} $sram_clocks {
    feed $pin $register 0.65 sg13g2_buf_8 sram_clock_buffer_$index
    incr index
}
feed $divider $divider_reference 0.9 sg13g2_buf_16 divider_clock_buffer
set index 0
foreach {pin register} $shift_inputs {
    feed $pin $register 0.9 sg13g2_buf_16 shift_clock_buffer_$index
    incr index
}
set sram_count [llength [$block getInsts]]

# legalize
source flow/fence.tcl
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose
global_connect


check_placement -verbose
global_connect

# lead of each sram clock over its register, at the slow corner; the wire out to a macro can eat
# most of the planned lead, so a feed that leads by less than 0.5 ns moves one level up its register's
# branch and one that leads by more than 0.8 ns one level down, within the trunk, since a feed on a tap's
# net slows that tap; the global-route stage sets the leads again on its own estimate
proc branch_below {register net} {
    set below ""
    set current [$register getNet]
    while {$current ne "NULL" && $current ne $net} {
        set below $current
        set driver [[$current getFirstOutput] getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set current [$input getNet]
    }
    return [expr {$current eq $net ? $below : ""}]
}
set measured {}
set index 0
foreach {pin register} $sram_clocks {
    lappend measured $pin $register [$block findInst sram_clock_buffer_$index]
    incr index
}
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach {pin register buffer} $measured {
        set sram_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        set register_pin [get_pins [[$register getInst] getName]/CLK]
        set lead [expr {[get_property $register_pin arrival_max_rise] - [get_property $sram_pin arrival_max_rise]}]
        puts [format "round %d sram clock lead %.3f ns at %s" $round $lead [get_full_name $sram_pin]]
        set input [$buffer findITerm A]
        set upper [[[[$input getNet] getFirstOutput] getInst] findITerm A]
        if {$round < 3 && $lead < 0.5 && $upper ne "NULL" && [string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]
            && [loads [$upper getNet]] < 8} {
            $input disconnect
            $input connect [$upper getNet]
            incr moved
        } elseif {$round < 3 && $lead > 0.8} {
            set below [branch_below $register [$input getNet]]
            if {$below ne "" && [loads $below] < 8
                && [regexp {^clkbuf_(root|trunk_)} [[[$below getFirstOutput] getInst] getName]]} {
                $input disconnect
                $input connect $below
                incr moved
            }
        }
    }
    if {$moved == 0} {
        break
    }
}

# arrival of the core registers and of each tap, as built
set spread [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clocks [get_property $pin clocks]
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "core_clk" || [[$inst getMaster] isBlock]
        || [[$driver getInst] getName] eq "divider_clock_buffer"} {
        continue
    }
    dict lappend spread all [get_property $pin arrival_max_rise]
}
set times [lsort -real [dict get $spread all]]
puts [format "core registers at placement estimates: %d, arrival %.3f to %.3f ns, skew %.3f ns" \
    [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
foreach tap $taps {
    puts [format "tap %s at (%.0f, %.0f) um, arrival %.3f ns" [[[lindex $tap 0] getInst] getName] \
        [expr {[lindex $tap 1] / double($dbu)}] [expr {[lindex $tap 2] / double($dbu)}] \
        [get_property [get_pins [[[lindex $tap 0] getInst] getName]/X] arrival_max_rise]]
}

puts "cells: placed $start_count, tree [expr {$tree_count - $start_count}], sram, divider and test-input feeds [expr {$sram_count - $tree_count}]"
write_db build/cts/tree.odb
