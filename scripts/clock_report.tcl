# targets: utilization in percent with its tolerance, and per clock the largest skew and insertion delay
# in ns at the slow corner; the fast corner's figures are reported against no target
set utilization_target {53.0 1.0}
set clock_targets {
    core_clk   {0.70 4.00}
    rx_clk     {0.50 2.00}
    ring_clk   {1.00 4.00}
    tx_div_clk {0.50 6.00}
}

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "build/final/gunnel_rc.odb"}]
set corner_files {
    slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set failed 0
set passed 0

# one line per figure; a limit of "" reports the figure without a target
proc judge {figure limit line} {
    global failed passed
    if {$limit eq ""} {
        puts "$line, no target at this corner"
    } elseif {$figure <= $limit} {
        incr passed
        puts [format "%s, max %.2f PASS" $line $limit]
    } else {
        incr failed
        puts [format "%s, max %.2f FAIL" $line $limit]
    }
}

# a check that can't run fails
proc give_up {message} {
    puts "clock report: $message"
    puts "CLOCK REPORT FAIL"
    exit 1
}

if {![dict exists $corner_files $corner]} {
    give_up "unknown corner $corner, expected slow or fast"
}
lassign [dict get $corner_files $corner] corner_name stdcell_lib io_lib sram_suffix
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "build/signoff/gunnel_rc/parasitics/$corner_name.spef"}]
if {![file exists $database]} {
    give_up "database not found: $database"
}
if {$spef ne "none" && ![file exists $spef]} {
    give_up "parasitics not found: $spef (CLOCK_SPEF=none takes placement estimates)"
}
set_thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]

# one corner per session, since with several loaded a generated clock's latency mixes corners
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_db $database
set block [ord::get_db_block]
set libraries [list $platform/lib/$stdcell_lib.lib $platform/lib/$io_lib.lib]
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [[$inst getMaster] getName]
    }
}
foreach macro [lsort -unique $macro_names] {
    lappend libraries $sram/lib/${macro}_$sram_suffix.lib
}
foreach library $libraries {
    if {![file exists $library]} {
        give_up "library not found: $library"
    }
    read_liberty $library
}
puts "corner $corner: $database, [llength $libraries] libraries"

# func mode with the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$spef eq "none"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: placement estimates"
} else {
    read_spef $spef

    # a clock net that the file leaves out would be timed without its wire; the pads' bond side
    # (tx_clk to its port) carries no register clock
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        give_up "no parasitic annotation report for $spef"
    }
    # a clock buffer that drives nothing has no wire to annotate; it is a fault of its own, counted below
    set clock_drivers {}
    set idle_drivers {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set pin [get_pins -quiet [string trim $line]]
        if {$pin eq "" || [get_property $pin lib_pin_name] eq "pad" || [llength [get_property $pin clocks]] == 0} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            lappend idle_drivers [get_full_name $pin]
        } else {
            lappend clock_drivers [get_full_name $pin]
        }
    }
    puts "parasitics: $spef, $unannotated drivers unannotated, [llength $clock_drivers] of them on clock nets with loads"
    if {[llength $clock_drivers] > 0} {
        give_up "clock nets without parasitics, first [lrange $clock_drivers 0 4]"
    }
    if {[llength $idle_drivers] > 0} {
        incr failed
        puts "clock buffers that drive nothing: [llength $idle_drivers] ([join $idle_drivers {, }]) FAIL"
    }
}

# arrivals without the derate, so that insertion and skew are the tree's own
unset_timing_derate

# utilization: standard cells with scan and macros over the core, without fill and decap (spacer) or tap
# cells; the 53% target holds the cells as placed, so the clock trees, hold buffers and antenna diodes
# that later stages add are counted apart
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set added_area 0.0
set counts [dict create cells 0 macros 0 spacers 0 taps 0 unplaced 0 added 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] && $type ne "BLOCK"} {
        continue
    }
    if {![$inst isPlaced]} {
        dict incr counts unplaced
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$type eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        dict incr counts macros
    } elseif {$type eq "CORE_SPACER" || [regexp {sg13g2_(fill|decap)_} [$master getName]]} {
        dict incr counts spacers
    } elseif {$type eq "CORE_WELLTAP"} {
        dict incr counts taps
    } elseif {[regexp {^(clkbuf_|clkload|sram_clock_buffer_|shift_clock_buffer_|divider_clock_buffer|clock_gate_clone_|hold)} [$inst getName]]
              || [string match sg13g2_antenna* [$master getName]]} {
        set added_area [expr {$added_area + $area}]
        dict incr counts added
    } else {
        set cell_area [expr {$cell_area + $area}]
        dict incr counts cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d (%.0f um2), tree, hold and diode cells %d (%.0f um2), macros %d (%.0f um2), fill and decap %d, taps %d, core %.0f um2" \
    [dict get $counts cells] $cell_area [dict get $counts added] $added_area [dict get $counts macros] $macro_area \
    [dict get $counts spacers] [dict get $counts taps] $core_area]
if {[dict get $counts unplaced] > 0 || [dict get $counts cells] == 0 || $core_area <= 0} {
    give_up "[dict get $counts unplaced] cells unplaced, [dict get $counts cells] placed, core $core_area um2"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_target wanted tolerance
judge [expr {abs($utilization - $wanted)}] $tolerance [format "utilization %.1f%%, target %.1f%%, off by %.1f points" \
    $utilization $wanted [expr {abs($utilization - $wanted)}]]
puts [format "utilization with the tree, hold and diode cells %.1f%%" [expr {100.0 * ($cell_area + $added_area + $macro_area) / $core_area}]]

# clock arrivals at flop clock pins and at sram clock pins, by clock
set arrivals [dict create]
set flops [dict create]
set memories [dict create]
set unclocked 0
set planned {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        incr unclocked
        if {$unclocked <= 5} {
            puts "[get_full_name $pin] has [llength $clocks] clocks"
        }
        continue
    }
    set name [get_name [lindex $clocks 0]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        give_up "no arrival at [get_full_name $pin]: $arrival"
    }
    set memory [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
    dict lappend arrivals $name $arrival

    # sinks that the tree taps early by plan: the sram clocks and the transmit divider
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set tap [expr {$driver ne "NULL" && [regexp {^(sram_clock_buffer_|divider_clock_buffer)} [[$driver getInst] getName]]}]
    if {$memory || $tap} {
        dict lappend memories $name $arrival
        lappend planned [list $name [get_full_name $pin] $arrival [expr {$memory ? "sram" : "divider"}]]
    } else {
        dict lappend flops $name $arrival
    }
}
if {$unclocked > 0} {
    give_up "$unclocked register clock pins have no single clock"
}
dict for {name times} $arrivals {
    if {![dict exists $clock_targets $name]} {
        puts "clock $name reaches [llength $times] register pins and has no target"
    }
}
dict for {name target} $clock_targets {
    lassign [expr {$corner eq "slow" ? $target : {"" ""}}] skew_limit insertion_limit
    if {![dict exists $flops $name]} {
        give_up "clock $name reaches no flop"
    }
    set times [lsort -real [dict get $arrivals $name]]
    set flop_times [lsort -real [dict get $flops $name]]
    set memory_times [lsort -real [expr {[dict exists $memories $name] ? [dict get $memories $name] : {}}]]
    set memory_range [expr {[llength $memory_times] ? [format "%.3f to %.3f" [lindex $memory_times 0] [lindex $memory_times end]] : "none"}]
    set median [lindex $flop_times [expr {[llength $flop_times] / 2}]]
    foreach sink $planned {
        lassign $sink clock pin arrival kind
        if {$clock eq $name} {
            puts [format "%s %s planned tap %s at %.3f ns, %.3f ns ahead of the median register (%.3f); plan: %s" $name $corner $pin $arrival \
                [expr {$median - $arrival}] $median [dict get {sram "about 0.65 ns ahead of its nearest register" divider "about 0.9 ns ahead of the core clock's mean, nearest to the divider"} $kind]]
        }
    }
    set skew [expr {[lindex $flop_times end] - [lindex $flop_times 0]}]
    judge [lindex $times end] $insertion_limit [format "%s %s insertion %.3f to %.3f ns (%d flops, %d planned taps at %s)" \
        $name $corner [lindex $times 0] [lindex $times end] [llength $flop_times] [llength $memory_times] $memory_range]
    judge $skew $skew_limit [format "%s %s register-to-register skew %.3f ns (%.3f to %.3f), planned taps apart" \
        $name $corner $skew [lindex $flop_times 0] [lindex $flop_times end]]
}

puts "$passed passed, $failed failed"
puts "CLOCK REPORT [expr {$failed == 0 ? "PASS" : "FAIL"}]"
exit [expr {$failed > 0}]
