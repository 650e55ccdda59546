# trees by location: groups of at most eight loads (the kit's fanout limit) under a buffer at their
# centre, and each level above joins up to eight groups; items are {iterm x y}

proc split_by_location {items} {
    if {[llength $items] <= 8} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]]] [split_by_location [lrange $sorted $half end]]
}

proc location_items {pins} {
    lmap pin $pins {
        lassign [[$pin getInst] getLocation] x y
        list $pin $x $y
    }
}

proc centre {group} {
    set x 0
    set y 0
    foreach item $group {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
    }
    list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

# one new buffer named PREFIX_buffer_N on net PREFIX_N that takes over the pins of GROUP
proc buffer_group {block group prefix master sig_type} {
    upvar #0 ${prefix}_count count
    if {![info exists count]} {
        set count 0
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_buffer_$count]
    set net [odb::dbNet_create $block ${prefix}_$count]
    $net setSigType $sig_type
    incr count
    [$buffer findITerm X] connect $net
    foreach item $group {
        set pin [lindex $item 0]
        $pin disconnect
        $pin connect $net
    }
    $buffer setLocation {*}[centre $group]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# a whole tree over PINS; returns the root buffer's input, which the caller connects
proc build_buffer_tree {block pins prefix} {
    set items [location_items $pins]
    set master sg13g2_buf_2
    while {true} {
        set inputs {}
        foreach group [split_by_location $items] {
            set buffer [buffer_group $block $group $prefix $master SIGNAL]
            lappend inputs [list [$buffer findITerm A] {*}[$buffer getLocation]]
        }
        if {[llength $inputs] == 1} {
            return [lindex $inputs 0 0]
        }
        set items $inputs
        set master sg13g2_buf_8
    }
}

proc is_buffer {inst} {
    string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc loads_of {net} {
    lmap pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set pin
    }
}

# the net that a chain of buffers starts from
proc source_net {net} {
    while {true} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# buffers whose nets keep only antenna diodes are removed, with the diodes, back up the chain
proc remove_dead_buffers {block names} {
    set removed 0
    while {[llength $names] > 0} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            continue
        }
        set live [lmap pin [loads_of $net] {
            if {[[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            set pin
        }]
        if {[llength $live] > 0} {
            continue
        }
        foreach pin [loads_of $net] {
            odb::dbInst_destroy [$pin getInst]
        }
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend names [$input getName]
        }
    }
    renumber_diodes $block
    return $removed
}

# repair_antennas names a new diode ANTENNA_N after the count of those in place and crashes on a name
# in use, so the highest numbers fill the gaps that removed diodes leave
proc renumber_diodes {block} {
    set numbers {}
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
            lappend numbers $number
        }
    }
    set numbers [lsort -integer $numbers]
    set count [llength $numbers]
    set free 1
    foreach number [lreverse $numbers] {
        if {$number <= $count} {
            break
        }
        while {[lsearch -sorted -integer $numbers $free] >= 0} {
            incr free
        }
        [$block findInst ANTENNA_$number] rename ANTENNA_$free
        incr free
    }
}

# the test enables of the clock gates and of the clones that the tree stage adds hang on the chain of
# buffers that placement's repair strung along test_mode for the gates it saw (6.06 ns of slew at the slow
# corner in run 23); repair leaves them, since both modes hold test_mode constant
proc test_enable_tree {block} {
    set enables [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set pin [$inst findITerm SCE]
            dict lappend enables [[source_net [$pin getNet]] getName] $pin
        }
    }
    dict for {name pins} $enables {
        set root [$block findNet $name]
        set driver [$root getFirstOutput]
        if {[llength $pins] <= 8 || $driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set old_nets [lsort -unique [lmap pin $pins {[$pin getNet] getName}]]
        set input [build_buffer_tree $block $pins test_enable]
        $input connect $root
        puts "eco: test enables on $name: [llength $pins] pins, tree of [set ::test_enable_count] buffers, [remove_dead_buffers $block $old_nets] old buffers removed"
    }
}

# a clock buffer over the fanout limit (the tree stage's root of one gate clone drove 16 in run 23) is
# cloned for each further group of eight of its loads by location, on the same input net; antenna diodes
# count as capacitance and not as fanout, and counted as loads they had a tap and two trunk buffers of
# eight loads cloned, which moved the bank channels' clocks (slow hold -0.48 ns, run 33)
proc split_clock_fanout {block} {
    foreach inst [$block getInsts] {
        if {![is_buffer $inst]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
            continue
        }
        set loads [lmap pin [loads_of $output] {
            if {[string match sg13g2_antenna* [[[$pin getInst] getMaster] getName]]} {
                continue
            }
            set pin
        }]
        if {[llength $loads] <= 8} {
            continue
        }
        set groups [split_by_location [location_items $loads]]
        foreach group [lrange $groups 1 end] {
            set clone [buffer_group $block $group clock_split [[$inst getMaster] getName] CLOCK]
            [$clone findITerm A] connect [[$inst findITerm A] getNet]
        }
        puts "eco: [$inst getName] drove [llength $loads], cloned [expr {[llength $groups] - 1}] times"
    }
}

# the pins over their slew or capacitance limit in the current scene, from the checker's own report
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    lsort -unique $pins
}

# the cells that the flow does not place (its set_dont_use list)
proc dont_use {name} {
    foreach pattern {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# a pin by the name that the reports print, in which the netlist's escaped brackets lose their escapes
proc report_pin {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        set pin [get_pins -quiet $name]
    }
    if {$pin eq ""} {
        error "no pin $name in the design"
    }
    return $pin
}

# the next stronger cell of the same function (sg13g2_buf_1 to sg13g2_buf_2), or "" at the strongest
proc stronger_master {master} {
    if {![regexp {^(.*)_(\d+)$} [$master getName] -> base drive]} {
        return ""
    }
    set best ""
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            set name [$candidate getName]
            if {[regexp "^${base}_(\\d+)\$" $name -> size] && $size > $drive && ($best eq "" || $size < [lindex $best 0])
                && ![dont_use $name]} {
                set best [list $size [$candidate getName]]
            }
        }
    }
    lindex $best 1
}

# the driver of each pin over its slew or capacitance limit steps up one drive strength a round; the
# nets stay as routed, so their extraction still holds (a new buffer would drive a net without
# parasitics, as in the second round that run 24 left out); a driver with no stronger size (the kit has
# o21ai in one drive strength only, and an SRAM's outputs are fixed) gets one sg13g2_buf_4 beside its pin
# that takes all its loads, strong enough for any wire in the core by rule rather than sized on a net
# that has no parasitics yet; clock nets are left to the tree, and an input pad over its limit gets one
# sg13g2_buf_16 beside its pin instead (the test-enable tree and the clock muxes left the test_mode pad's
# output 7 ps over its slew limit in run 46)
proc upsize_limit_drivers {block rounds} {
    set sized 0
    set fixed [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set drivers [dict create]
        foreach name [limit_violators] {
            set pin [report_pin $name]
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
                continue
            }
            set output [$net getFirstOutput]
            dict set drivers [[$output getInst] getName] $output
        }
        set changed 0
        set left {}
        dict for {name output} $drivers {
            set driver [$output getInst]
            set master [[$driver getMaster] getName]
            set net [$output getNet]
            set stronger [stronger_master [$driver getMaster]]
            if {$stronger ne "" && ![dict exists $fixed $name]} {
                replace_cell $name $stronger
                incr changed
            } elseif {[$net getSigType] eq "CLOCK" || [dict exists $fixed $name]} {
                lappend left "$name ($master) on [$net getName]"
            } else {
                # insert_buffer places the buffer at the driver and appends a number to the names given
                set cell [expr {[string match sg13g2_IOPad* $master] ? "sg13g2_buf_16" : "sg13g2_buf_4"}]
                set buffer [[sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
                    -buffer_name limit_buffer_ -net_name limit_buffer_net_]] getName]
                dict set fixed $name $buffer
                puts "eco: $name ($master) drives [$net getName] over its limit, $buffer takes its loads"
                incr changed
            }
        }
        puts "eco: round $round, [dict size $drivers] drivers of pins over their limits, $changed changed"
        incr sized $changed
        if {$changed == 0} {
            break
        }
    }
    foreach item $left {
        puts "eco: $item still over its limit as this session judges it"
    }
    return $sized
}

# the endpoints of a report_checks -format end report, with their slack; a line may name the endpoint's
# cell after the pin
proc endpoint_slacks {text} {
    set slacks [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)(?:\s+\((?:VIOLATED|MET)\))?\s*$} $line -> pin slack]} {
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
                dict set slacks $pin $slack
            }
        }
    }
    return $slacks
}

# the pin that a delay cell goes in front of: the endpoint's own pin, or for an output port the input
# of its pad cell
proc hold_load_pin {block endpoint} {
    if {[string first / $endpoint] >= 0} {
        return [report_pin $endpoint]
    }
    set port [$block findBTerm $endpoint]
    foreach pin [[$port getNet] getITerms] {
        foreach input [[$pin getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                return [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]
            }
        }
    }
    error "no pad input in front of port $endpoint"
}

# hold at the fast corner mended endpoint by endpoint with one delay cell in front of the endpoint's pin,
# the weakest that meets MARGIN, and only where the slow corner's setup slack at that endpoint (SETUP_REPORT,
# from the slow extraction of the same database; an endpoint not listed has at least LIMIT) keeps MARGIN
# after RATIO times the fast delay added; repair_timing -hold sees only the corner loaded, and its buffers
# left ten setup misses at the slow corner in run 24
proc guarded_hold_fix {block setup_report limit margin ratio} {
    set channel [open $setup_report]
    set setup [endpoint_slacks [read $channel]]
    close $channel
    set cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set fixed 0
    set left {}
    foreach scene {func_fast shift_fast} {
        sta::set_cmd_scene [sta::find_scene $scene]
        sta::redirect_string_begin
        report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -format end
        set violators [endpoint_slacks [sta::redirect_string_end]]
        dict for {endpoint slack} $violators {
            set room [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : $limit}]
            set pin [hold_load_pin $block $endpoint]
            set before [get_property $pin slack_min]
            if {$before >= $margin} {
                continue
            }
            if {$room + $ratio * $before < $margin} {
                lappend left $endpoint
                puts [format "eco: %s hold %.3f ns left, slow setup %.3f ns leaves no room" $endpoint $before $room]
                continue
            }
            # the weakest delay cell that meets the margin, or the strongest that the setup room allows
            # insert_buffer places the cell at the load and appends a number to the names given
            set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
                -buffer_name hold_fix_ -net_name hold_fix_net_]]
            set name [$inst getName]
            set kept [lindex $cells 0]
            foreach cell [lrange $cells 1 end] {
                set after [get_property $pin slack_min]
                if {$after >= $margin} {
                    break
                }
                replace_cell $name $cell
                if {$room - $ratio * ([get_property $pin slack_min] - $before) < $margin} {
                    replace_cell $name $kept
                    break
                }
                set kept $cell
            }
            set after [get_property $pin slack_min]
            set done [expr {$after >= 0.0}]
            incr fixed
            puts [format "eco: %s hold %.3f -> %.3f ns (%s), slow setup %.3f ns" $endpoint $before $after [[$inst getMaster] getName] $room]
            if {!$done} {
                lappend left $endpoint
            }
        }
    }
    sta::set_cmd_scene [sta::find_scene func_fast]
    puts "eco: $fixed delay cells in front of hold endpoints, [llength $left] endpoints still under 0"
    return $left
}

# a stage of a path within 0.05 ns of setup whose driver has no stronger size and takes more than LIMIT
# ns at the slow corner (an o21ai_1 on a bank read-data wire took 1.09 ns in run 25) gets one sg13g2_buf_4
# beside its output that takes its loads; a driver with a stronger size is left to the sizing repair, and
# a buffer's slow stage is its wire, which one more buffer beside it does not shorten
proc buffer_slow_stages {block limit} {
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0.05 -fields {cap slew fanout}
    set text [sta::redirect_string_end]
    set outputs [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*\d+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay name master]
            && $delay > $limit && ![string match sg13g2_IOPad* $master] && ![string match sg13g2_buf_* $master]
            && [stronger_master [[ord::get_db] findMaster $master]] eq ""} {
            dict set outputs $name $master
        }
    }
    set added 0
    dict for {name master} $outputs {
        set net [sta::sta_to_db_net [get_nets -of_objects [report_pin $name]]]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[[[$net getFirstOutput] getInst] getMaster] isBlock]} {
            continue
        }
        set buffer [[sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
            -buffer_name stage_buffer_ -net_name stage_buffer_net_]] getName]
        puts "eco: $name ($master) on a path near setup, $buffer takes its loads"
        incr added
    }
    return $added
}
