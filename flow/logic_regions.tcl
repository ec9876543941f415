# ---------------------------------------------------------------------------
# logic_regions.tcl : a fence for each unit along the data flow
# ---------------------------------------------------------------------------
# Synthesis is flat, so only the registers keep their unit's name. Each
# unit's logic is found from its registers through the nets between them,
# and the engines, the lane units, the detector, the angle merge, the motion
# compensator and the point output are then fenced.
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
# The detector and the angle merge grow toward each other below the lane
# fence. At small_fill they overlapped by 15 um once the windows carried
# the encoder sample marks (run 56), so these two are packed a little
# tighter.
set middle_fill  0.53
set fence_gap    20.0
set buffer_gap   30.0
set pin_gap      30.0

# ---------------------------------------------------------------------------
# Owners of the registers
# ---------------------------------------------------------------------------
# A register belongs to the top instance that leads its name. The lane
# receivers and the deskew form one unit, and each record bank's read
# registers join the engine that reads the bank. Each unit's reset release
# register (u_unit_reset[n]) joins its unit, in the order of the RTL's
# RESET_* indices, so that the release fans out inside the fence.
set engine_count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_fit_engine\\?\[(\d+)} [$inst getName] -> index]} {
        set engine_count [expr {max($engine_count, $index + 1)}]
    }
}
set reset_units {lanes lanes lanes lanes lanes u_time_counter u_reg_bank u_echo_detect}
for {set index 0} {$index < $engine_count} {incr index} {
    lappend reset_units engine_$index
}
lappend reset_units u_fit_collect u_angle_merge u_motion_comp u_point_out

array set owner {}
set frontier {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {![regexp {^([^.]+)\.} [$inst getName] -> top]} continue
    # The clock muxes stand at the inner corner (flow/clock_roots.tcl)
    if {[string match u_*_clock_mux* $top]} continue
    regsub {\\?\[.*$} $top {} unit
    if {[string match u_lane_* $unit]} {
        set unit lanes
    } elseif {$unit in {u_fit_engine u_record_bank}} {
        regexp {\[(\d+)} $top -> index
        set unit engine_$index
    } elseif {$unit eq "u_unit_reset"} {
        regexp {\[(\d+)} $top -> index
        set unit [lindex $reset_units $index]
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

lassign [macro_box $block {record_bank\\?\[0}] bank_0_x1 bank_0_y1 bank_0_x2 bank_0_y2
lassign [macro_box $block {record_bank\\?\[1}] bank_1_x1 bank_1_y1 bank_1_x2 bank_1_y2
lassign [macro_box $block {record_bank\\?\[2}] bank_2_x1 bank_2_y1 bank_2_x2 bank_2_y2
lassign [macro_box $block {encoder_history\\?\[3}] history_3_x1 history_3_y1 history_3_x2 history_3_y2
lassign [macro_box $block {encoder_history\\?\[1}] history_1_x1 history_1_y1 history_1_x2 history_1_y2
lassign [macro_box $block {line_buffer\\?\[1}] buffer_1_x1 buffer_1_y1 buffer_1_x2 buffer_1_y2
lassign [macro_box $block {line_buffer\\?\[2}] buffer_2_x1 buffer_2_y1 buffer_2_x2 buffer_2_y2

# ---------------------------------------------------------------------------
# Lane fence
# ---------------------------------------------------------------------------
# An L around the notch's inner corner, where the lanes enter: a column
# west of the notch and a square south of it, sized for the lane units at
# small_fill. A strip of pin_gap along the notch's edges stays outside, for
# the port buffers and the clock muxes, which join no group.
set reach [expr {sqrt($area(lanes) / $small_fill / 3)}]
set inner_x [expr {$corner_x - $pin_gap}]
set inner_y [expr {$corner_y - $pin_gap}]
set lanes_x1 [expr {$inner_x - $reach}]
set lanes_y1 [expr {$inner_y - $reach}]
set lanes_y2 [expr {$corner_y + $reach}]
set fences [dict create lanes [list \
    [list $lanes_x1 $lanes_y1 $inner_x $lanes_y2] \
    [list $inner_x $lanes_y1 [expr {$corner_x + $reach}] $inner_y]]]

# Fence of a unit's area at fill, given three of its edges and the side
# that grows.
proc fence {unit fill x1 y1 x2 y2 grows} {
    upvar area area
    switch $grows {
        west  { set x1 [expr {$x2 - $area($unit) / $fill / ($y2 - $y1)}] }
        east  { set x2 [expr {$x1 + $area($unit) / $fill / ($y2 - $y1)}] }
        north { set y2 [expr {$y1 + $area($unit) / $fill / ($x2 - $x1)}] }
    }
    return [list $x1 $y1 $x2 $y2]
}

# ---------------------------------------------------------------------------
# Engine fences
# ---------------------------------------------------------------------------
# Engines 2 and 3 fill the south leg between the record banks and the line
# buffers, engine 3 from the east edge westward and engine 2 west of it.
# Engines 0 and 1 fill the west leg below their banks, from above the lane
# fence to the banks' read side. The channel between the banks stays open
# down to the lane fence: engine 1 reaches from it to the notch's west
# edge, and engine 0 grows westward from it.
set engine_y1 [expr {$buffer_2_y2 + $buffer_gap}]
set box_3 [fence engine_3 $engine_fill 0 $engine_y1 $core_east $bank_2_y1 west]
set box_2 [fence engine_2 $engine_fill 0 $engine_y1 [expr {[lindex $box_3 0] - $fence_gap}] $bank_2_y1 west]
dict set fences engine_3 [list $box_3]
dict set fences engine_2 [list $box_2]

set upper_y1 [expr {$lanes_y2 + $fence_gap}]
set box_1 [list $bank_1_x1 $upper_y1 $inner_x $bank_0_y1]
set box_0 [fence engine_0 $engine_fill 0 $upper_y1 $bank_0_x2 $bank_0_y1 west]
dict set fences engine_1 [list $box_1]
dict set fences engine_0 [list $box_0]

# ---------------------------------------------------------------------------
# Detector, angle merge and motion compensator
# ---------------------------------------------------------------------------
# The detector lies west of the lane fence, as tall as it, so that its
# write data leave the corner towards all four banks. The angle merge
# stands east of the encoder histories, as tall as their block. The motion
# compensator fills the bend between the detector and the line buffers,
# next to engine 2.
set box_detect [fence u_echo_detect $middle_fill 0 $lanes_y1 [expr {$lanes_x1 - $fence_gap}] $lanes_y2 west]
set box_merge  [fence u_angle_merge $middle_fill [expr {$history_1_x2 + $buffer_gap}] $history_1_y1 0 $history_3_y2 east]
set box_motion [fence u_motion_comp $small_fill 0 $engine_y1 [expr {[lindex $box_2 0] - $fence_gap}] \
                    [expr {$lanes_y1 - $fence_gap}] west]
dict set fences u_echo_detect [list $box_detect]
dict set fences u_angle_merge [list $box_merge]
dict set fences u_motion_comp [list $box_motion]

# ---------------------------------------------------------------------------
# Point output fence
# ---------------------------------------------------------------------------
# Beside line buffer 1 above the south edge's port group, as high as the
# line buffers, leaving pin_gap along the edge for the port buffers.
set box_point [fence u_point_out $small_fill [expr {$buffer_1_x2 + $buffer_gap}] [expr {$core_south + $pin_gap}] \
                   0 $buffer_1_y2 east]
dict set fences u_point_out [list $box_point]

# ---------------------------------------------------------------------------
# Overlaps
# ---------------------------------------------------------------------------
set boxes {}
dict for {unit list} $fences {
    foreach box $list {
        lappend boxes [list $unit {*}$box]
    }
}
foreach first $boxes {
    lassign $first unit_a ax1 ay1 ax2 ay2
    if {$ax1 < 0 || $ay1 < 0} {
        error "logic_regions.tcl: the fence of $unit_a leaves the core"
    }
    foreach second $boxes {
        lassign $second unit_b bx1 by1 bx2 by2
        if {$unit_a ne $unit_b && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
            error "logic_regions.tcl: the fences of $unit_a and $unit_b overlap"
        }
    }
}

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
