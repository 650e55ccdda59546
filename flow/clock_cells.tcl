# one clock cell at X Y whose output net takes over the input pins PINS; returns its input pin
proc clock_cell {master name x y pins} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [$inst findITerm A]
}


# mean arrival of the core registers below each tap instance in TAPS
proc tap_means {taps} {
    set sums [dict create]
    foreach tap $taps {
        dict set sums $tap {0.0 0}
    }
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set clocks [get_property $pin clocks]
        set iterm [sta::sta_to_db_pin $pin]
        if {[llength $clocks] != 1 || [get_full_name $clocks] ne "core_clk" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        while {true} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[dict exists $sums $inst]} {
                lassign [dict get $sums $inst] total count
                dict set sums $inst [list [expr {$total + [get_property $pin arrival_max_rise]}] [expr {$count + 1}]]
                break
            }
            set iterm [$inst findITerm A]
            if {$iterm eq "NULL"} {
                set iterm [$inst findITerm CLK]
            }
            if {$iterm eq "NULL"} {
                break
            }
        }
    }
    set means [dict create]
    dict for {inst sum} $sums {
        lassign $sum total count
        if {$count > 0} {
            dict set means $inst [expr {$total / $count}]
        }
    }
    return $means
}

# each tap whose registers arrive on average more than 0.1 ns before the latest tap's gets one
# sg13g2_buf_2 in front of it for each whole 0.15 ns that it is early, about one stage's delay with the
# wire that legalizing leaves; returns the latest tap mean
proc balance_taps {taps} {
    set means [tap_means $taps]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    dict for {inst mean} $means {
        set stages [expr {max(1, int(($latest - $mean) / 0.15))}]
        if {$latest - $mean <= 0.1} {
            continue
        }
        lassign [$inst getLocation] x y
        set input [$inst findITerm A]
        set source [$input getNet]
        for {set stage 0} {$stage < $stages} {incr stage} {
            for {set index 0} {[[ord::get_db_block] findInst clkbuf_delay_$index] ne "NULL"} {incr index} {
            }
            set input [clock_cell sg13g2_buf_2 clkbuf_delay_$index $x $y [list $input]]
            incr added
        }
        $input connect $source
    }
    puts [format "tap balance: latest tap mean %.3f ns, earliest %.3f ns, %d delay stages added" \
        $latest [tcl::mathfunc::min {*}[dict values $means]] $added]
    return $latest
}

proc loads {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            incr count
        }
    }
    return $count
}
