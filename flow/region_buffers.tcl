# ---------------------------------------------------------------------------
# region_buffers.tcl : repair buffers at a fence join its group
# ---------------------------------------------------------------------------
# The design repair puts its new buffers in no group, and the detailed
# placer would move those inside a fence out of it, which can be far when
# the fence is large. A cell of no group that stands inside a fence, or
# within reach of its edge (a buffer at an SRAM pin above the fence), joins
# that fence's group.
set block [ord::get_db_block]
set reach [expr {round(10.0 * [$block getDbUnitsPerMicron])}]

set fences {}
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        lappend fences [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                             [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] $group]
    }
}

set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    foreach fence $fences {
        lassign $fence x1 y1 x2 y2 group
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            $group addInst $inst
            incr joined
            break
        }
    }
}
puts "region buffers: $joined cells joined a fence"
