# buffers that landed in a bank channel, or on its edge beside the banks' pins, join its fence, so
# that legalizing keeps them there; a hold buffer placed at a bank pin sits just outside the fence's
# box, and legalized out of the column it drove 330 um of wire (2.37 ns of slew at an A_WEN, run 21)
set reach [expr {10 * [$block getDbUnitsPerMicron]}]
foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] in {CORE CORE_ANTENNACELL}
            && $x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] - $reach && $y < [$fence yMax] + $reach} {
            $group addInst $inst
        }
    }
}
