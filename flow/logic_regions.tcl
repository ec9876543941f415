# ---------------------------------------------------------------------------
# logic_regions.tcl : fences for two engines, the lanes and the point output
# ---------------------------------------------------------------------------
# Synthesis is flat, so only the registers keep their unit's name. Each
# unit's logic is found from its registers through the nets between them,
# and engines 2 and 3, the lane units and the point output are then fenced.
# Every region is closed to all other cells, whatever its type, so the
# fences leave channels between each other and beside the macros that
# others reach.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set corner_x   [expr {double([$die xMax]) / $dbu / 2}]
set corner_y   [expr {double([$die yMax]) / $dbu / 2}]
set core_east  [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]

set widest_net   40
set growth_steps 40
# The engines' fences are half full at placement. The scan-enable tree,
# repair, clock and hold buffers added later raise that by about half, and at
# 65% they no longer fitted: run 16's engine 2 clock leaves were legalized
# into the channel between record banks 2 and 3, 250 um from their registers.
set engine_fill  0.50
set small_fill   0.50
set fence_gap    20.0
set buffer_gap   30.0
set pin_gap      30.0

# ---------------------------------------------------------------------------
# Owners of the registers
# ---------------------------------------------------------------------------
# A register belongs to the top instance that leads its name. The lane
# receivers, their clock muxes and the deskew form one unit, and each record
# bank's read registers join the engine that reads the bank, so that they
# stay at the bank's read side inside the engine's fence.
array set owner {}
set frontier {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {![regexp {^([^.]+)\.} [$inst getName] -> top]} continue
    regsub {\\?\[.*$} $top {} unit
    if {[string match u_lane_* $unit]} {
        set unit lanes
    } elseif {$unit in {u_fit_engine u_record_bank}} {
        regexp {\[(\d+)} $top -> index
        set unit engine_$index
    }
    set owner($inst) $unit
    lappend frontier $inst
}

# ---------------------------------------------------------------------------
# Logic between the registers
# ---------------------------------------------------------------------------
# All units grow one gate a step over nets of up to widest_net pins, so
# that clocks, resets and wide selects do not join them. A gate reached by
# two units in the same step stays with none.
proc neighbours {inst widest_net} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] > $widest_net} continue
        foreach other $iterms {
            lappend found [$other getInst]
        }
    }
    return $found
}

for {set step 0} {$step < $growth_steps && [llength $frontier] > 0} {incr step} {
    array unset reached
    foreach inst $frontier {
        set unit $owner($inst)
        foreach other [neighbours $inst $widest_net] {
            if {[info exists owner($other)] || [[$other getMaster] getType] ne "CORE"} continue
            if {![info exists reached($other)]} {
                set reached($other) $unit
            } elseif {$reached($other) ne $unit} {
                set reached($other) ""
            }
        }
    }
    set frontier {}
    foreach inst [array names reached] {
        if {$reached($inst) eq ""} continue
        set owner($inst) $reached($inst)
        lappend frontier $inst
    }
}

array set area {}
foreach inst [array names owner] {
    set master [$inst getMaster]
    set unit $owner($inst)
    if {![info exists area($unit)]} { set area($unit) 0.0 }
    set area($unit) [expr {$area($unit) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ---------------------------------------------------------------------------
# Macro edges
# ---------------------------------------------------------------------------
proc macro_box {block pattern} {
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                         [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    error "logic_regions.tcl: no macro matches $pattern"
}

lassign [macro_box $block {record_bank\\?\[2}] bank_2_x1 bank_2_y1 bank_2_x2 bank_2_y2
lassign [macro_box $block {line_buffer\\?\[1}] buffer_1_x1 buffer_1_y1 buffer_1_x2 buffer_1_y2
lassign [macro_box $block {line_buffer\\?\[2}] buffer_2_x1 buffer_2_y1 buffer_2_x2 buffer_2_y2

# ---------------------------------------------------------------------------
# Engine fences
# ---------------------------------------------------------------------------
# Both engines fill the south leg between the record banks and the line
# buffers, engine 3 from the east edge westward and engine 2 west of it,
# into the bend where the leg is too short for both. The strip above the
# line buffers stays open to the motion compensator, which reads them.
set engine_y1 [expr {$buffer_2_y2 + $buffer_gap}]
set engine_y2 $bank_2_y1
set engine_height [expr {$engine_y2 - $engine_y1}]
set engine_3_x2 $core_east
set engine_3_x1 [expr {$engine_3_x2 - $area(engine_3) / $engine_fill / $engine_height}]
set engine_2_x2 [expr {$engine_3_x1 - $fence_gap}]
set engine_2_x1 [expr {$engine_2_x2 - $area(engine_2) / $engine_fill / $engine_height}]

set fences [dict create \
    engine_2 [list [list $engine_2_x1 $engine_y1 $engine_2_x2 $engine_y2]] \
    engine_3 [list [list $engine_3_x1 $engine_y1 $engine_3_x2 $engine_y2]]]

# ---------------------------------------------------------------------------
# Lane fence
# ---------------------------------------------------------------------------
# An L around the notch's inner corner, where the lanes enter: a column
# west of the notch and a square south of it, sized for the lane units at
# small_fill. A strip of pin_gap along the notch's edges stays outside, for
# the port buffers, which join no group.
set reach [expr {sqrt($area(lanes) / $small_fill / 3)}]
set inner_x [expr {$corner_x - $pin_gap}]
set inner_y [expr {$corner_y - $pin_gap}]
dict set fences lanes [list \
    [list [expr {$inner_x - $reach}] [expr {$inner_y - $reach}] $inner_x [expr {$corner_y + $reach}]] \
    [list $inner_x [expr {$inner_y - $reach}] [expr {$corner_x + $reach}] $inner_y]]

# ---------------------------------------------------------------------------
# Point output fence
# ---------------------------------------------------------------------------
# Beside line buffer 1 above the south edge's port group, as high as the
# line buffers, leaving pin_gap along the edge for the port buffers.
set point_y1 [expr {$core_south + $pin_gap}]
set point_y2 $buffer_1_y2
set point_x1 [expr {$buffer_1_x2 + $buffer_gap}]
set point_x2 [expr {$point_x1 + $area(u_point_out) / $small_fill / ($point_y2 - $point_y1)}]
dict set fences u_point_out [list [list $point_x1 $point_y1 $point_x2 $point_y2]]

# ---------------------------------------------------------------------------
# Regions and groups
# ---------------------------------------------------------------------------
dict for {unit boxes} $fences {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType EXCLUSIVE
    set fence_area 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        set fence_area [expr {$fence_area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    set group [odb::dbGroup_create $region $unit]
    set count 0
    foreach inst [array names owner] {
        if {$owner($inst) eq $unit} {
            $group addInst $inst
            incr count
        }
    }
    puts [format "logic regions: %-8s %6d cells %.3f mm2 in %.3f mm2 (%.0f%%) %s" $unit $count \
        [expr {$area($unit) / 1e6}] [expr {$fence_area / 1e6}] [expr {100 * $area($unit) / $fence_area}] \
        [join [lmap box $boxes {format "(%.0f %.0f %.0f %.0f)" {*}$box}]]]
}
