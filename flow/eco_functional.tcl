# ---------------------------------------------------------------------------
# eco_functional.tcl : changed register cones copied into the routed layout
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/eco_session.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(OUT)
file mkdir $out

source $::env(ECO_EDITS)

proc net_snapshot {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Names come from a Verilog netlist; the database may keep the escapes of
# its DEF.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [escaped $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [escaped $name]]
    }
    if {$net eq "NULL"} {
        error "no net $name in the layout"
    }
    return $net
}

# A cone input: a layout net, a new net or a port
proc input_net {kind name} {
    switch $kind {
        net  { return [find_net $name] }
        new  {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
                $net setSigType SIGNAL
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "no port $name"
            }
            return [$bterm getNet]
        }
        default { error "cone input of kind $kind ($name)" }
    }
}

proc sequential {master} {
    regexp {__(s?e?df|s?dlclkp|dlx|dlr)} [$master getName]
}

# ---------------------------------------------------------------------------
# Before
# ---------------------------------------------------------------------------
timing_figures before
electrical_figures before
area_figures before $block

# ---------------------------------------------------------------------------
# Routing set-up
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/pre_global_route.tcl
source $::env(FLOW_DIR)/layer_rc.tcl

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [net_snapshot $block]

global_route -start_incremental -allow_congestion

# ---------------------------------------------------------------------------
# New cone cells
# ---------------------------------------------------------------------------
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name source pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach cell $eco_cells inst $new_cells {
    lassign $cell name master_name source pins
    foreach pin $pins {
        lassign $pin pin_name kind what
        [$inst findITerm $pin_name] connect [input_net $kind $what]
    }
}
puts "cone cells created: [llength $new_cells]"

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
set old_nets {}
foreach register $eco_registers {
    lassign $register name pins
    set inst [find_instance $name]
    foreach pin $pins {
        lassign $pin pin_name kind what
        set iterm [$inst findITerm $pin_name]
        set old [$iterm getNet]
        $iterm disconnect
        set net [input_net $kind $what]
        $iterm connect $net
        lappend old_nets $old
        puts "register input [$inst getName]/$pin_name: [$old getName] to [$net getName]"
    }
}

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------
# A gate whose outputs no longer reach a pin or a port is removed, and the
# nets ahead of it are looked at in turn.
set removed_cells {}
set queue $old_nets
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [sequential $master]} continue
    set used 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            foreach other [$pin_net getITerms] {
                if {![$other isOutputSignal]} {
                    incr used
                }
            }
            incr used [llength [$pin_net getBTerms]]
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $pin_net
        }
    }
    if {$used} continue
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend removed_cells [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    foreach output [lsort -unique $outputs] {
        odb::dbNet_destroy $output
    }
    lappend queue {*}[lsort -unique $inputs]
}
puts "dead gates removed: [llength $removed_cells]"
foreach cell $removed_cells {
    puts "  removed [lindex $cell 0] ([lindex $cell 1])"
}

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------
# Each new cell starts at the mean of the pins that it connects to, new
# cells by their own current place, so a chain of new cells spreads along
# the way between the placed cells that it joins.
proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed [dict create]
foreach inst $new_cells {
    dict set placed [$inst getName] {}
}
for {set round 0} {$round < 40} {incr round} {
    set moved_cells [dict create]
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $placed $other_name]} {
                    set where [dict get $placed $other_name]
                    if {$where eq ""} continue
                } else {
                    set where [pin_location $other]
                }
                set sum_x [expr {$sum_x + [lindex $where 0]}]
                set sum_y [expr {$sum_y + [lindex $where 1]}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {!$found} continue
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set moved_cells [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
    dict for {name where} $moved_cells {
        dict set placed $name $where
    }
}

# A new cell that stands inside a fence, or within reach of its edge, joins
# the fence's group.
set reach [expr {round(10.0 * $dbu)}]
set fences {}
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        lappend fences [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                             [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] $group]
    }
}
set joined 0
foreach inst $new_cells {
    set where [dict get $placed [$inst getName]]
    if {$where eq ""} {
        error "new cell [$inst getName] connects to nothing placed"
    }
    lassign $where x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach fence $fences {
        lassign $fence x1 y1 x2 y2 group
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            $group addInst $inst
            incr joined
            break
        }
    }
}
puts "new cells in a fence's group: $joined"

# Every cell of the start layout is locked, so only new cells move.
proc legalize_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::cells_before [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    source $::env(FLOW_DIR)/tie_padding.tcl
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_new_cells

# ---------------------------------------------------------------------------
# Slew, load and timing of the new nets
# ---------------------------------------------------------------------------
# Every cell of the start layout is held, and every net whose pins did not
# change, so the repairs buffer and size only what the change brought. A
# net that gained a new cell as a load may be buffered: run 1 of the ECO
# held those too, and seven of them, from the register bank's request
# registers to cells placed on the way to the deskew, stayed over the slew
# limit.
set nets_changed [net_snapshot $block]
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net isDoNotTouch] || ![dict exists $nets_before $name]} continue
    if {[dict get $nets_before $name] eq [dict get $nets_changed $name]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_placing_again
repair_timing -hold -hold_margin 0.05 -skip_placing_again
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
legalize_new_cells
check_placement

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------
set added   {}
set resized {}
set moved   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $inst
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $inst
    }
}
set removed [expr {[dict size $cells_before] + [llength $added] - [llength [$block getInsts]]}]
puts "cells: [llength $added] added, [llength $resized] resized, [llength $moved] moved, $removed removed"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "  added %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach inst [concat $resized $moved] {
    puts "  changed [$inst getName] ([[$inst getMaster] getName])"
}

# A net is routed again if it is new, if its pins changed, or if one of its
# cells changed or moved.
set nets_after [net_snapshot $block]
set touched [dict create]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "nets: [dict size $touched] touched, $destroyed wires taken off"
foreach name [lsort [dict keys $touched]] {
    puts "  routed again $name"
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
global_route -end_incremental -allow_congestion

detailed_route -output_drc $out/route_drc.rpt -verbose 1
set report [open $out/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations after the ECO: $markers"
check_antennas

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement

timing_figures "after, estimated on the changed nets"
electrical_figures "after, estimated on the changed nets"
area_figures after $block

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
write_db $out/waxwing.odb
write_sdc -mode func  $out/waxwing.sdc
write_sdc -mode shift $out/waxwing_shift.sdc

# The DEF goes without routing obstructions, as the flow's final DEF does.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $out/waxwing.def

set physical_only {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/waxwing.v
