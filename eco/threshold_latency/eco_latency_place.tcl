source flow/liberty.tcl

set eco build/latency
read_db $eco/cones.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# the ECO's cells, from the cone stage's list
set added [dict create]
set channel [open $eco/cones/added.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set added $name 1
}
close $channel

# every cell of Release 1.1 stays where it was routed, and the new cells are legalized into the free
# sites around their fan-in and fan-out
remove_fillers
set locked {}

# a site of room each side of the new cells, so that their pins do not crowd where many land together
set_placement_padding -instances [get_cells [dict keys $added]] -left 1 -right 1
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set moved 0
foreach name [dict keys $added] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the cone stage's cell $name is not in the database"
    }
}
puts "eco place: [dict size $added] cells legalized, [llength $locked] held"
write_db $eco/place.odb
