# buffers that landed in a bank channel join its fence, so that legalizing keeps them there
foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] eq "CORE"
            && $x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
            $group addInst $inst
        }
    }
}
