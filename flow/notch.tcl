# ---------------------------------------------------------------------------
# notch.tcl : the L outline, notch closed to cells, wires and grid
# ---------------------------------------------------------------------------
# The die is the bounding box. A polygon die was tried first, but the router
# marks every pin on the notch's inner edges as a short against the outside
# of the die, so the notch is closed by rows, blockages and obstructions.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set corner_x [expr {[$die xMax] / 2}]
set corner_y [expr {[$die yMax] / 2}]

# The core keeps the same margin to the notch as to the die's edges.
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set rows_end_x [expr {$corner_x - $margin_x}]
set rows_end_y [expr {$corner_y - $margin_y}]

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------
# Rows above the notch's south edge end at its west edge.
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $rows_end_y || [$box xMax] <= $rows_end_x} continue

    set site  [$row getSite]
    set name  [$row getName]
    set x     [$box xMin]
    set y     [$box yMin]
    set orientation [$row getOrient]
    set sites [expr {($rows_end_x - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites [$site getWidth]
    incr cut
}
puts "notch: $cut rows end at the notch"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
create_blockage -region [list \
    [expr {double($rows_end_x) / $dbu}] [expr {double($rows_end_y) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# ---------------------------------------------------------------------------
# Wires and grid
# ---------------------------------------------------------------------------
# Every layer is obstructed over the notch. Each obstruction keeps its
# layer's wide-metal spacing (the kit's spacing tables) from the notch's
# edges, where the lane pins end, and no wire fits into that gap.
set tech [ord::get_db_tech]
foreach {name gap} {met1 0.28 met2 0.28 met3 0.40 met4 0.40 met5 1.60} {
    set layer [$tech findLayer $name]
    set gap [expr {round($gap * $dbu)}]
    odb::dbObstruction_create $block $layer \
        [expr {$corner_x + $gap}] [expr {$corner_y + $gap}] [$die xMax] [$die yMax]
}
