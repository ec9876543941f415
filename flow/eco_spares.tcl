# ---------------------------------------------------------------------------
# eco_spares.tcl : spare-cell islands placed into the routed layout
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
# Islands
# ---------------------------------------------------------------------------
# Every input of a spare is tied low by its island's tie cell: the gates
# hold a constant output and the flops hold reset with clock and data low.
# Outputs stay open.
set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90}
set spares {}
set tie_nets {}
foreach island $spare_islands {
    lassign $island name group_name centre_x centre_y cells
    set group "NULL"
    if {$group_name ne ""} {
        set group [$block findGroup $group_name]
        if {$group eq "NULL"} {
            error "no group $group_name for island $name"
        }
    }
    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    $tie_net setSigType SIGNAL
    lappend tie_nets $tie_net
    foreach cell $cells {
        lassign $cell cell_name master_name x y orient
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name for $cell_name"
        }
        set inst [odb::dbInst_create $block $master $cell_name]
        $inst setOrient [dict get $orients $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} continue
            if {[$master getName] eq "sky130_fd_sc_hd__conb_1"} {
                if {[[$iterm getMTerm] getName] eq "LO"} {
                    $iterm connect $tie_net
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend spares $inst
    }
}
puts "spare islands: [llength $spare_islands], spare cells: [llength $spares], tie nets: [llength $tie_nets]"

# Every cell of the start layout is locked, so only spares could move; the
# plan put them on free sites, and a spare that moves is reported.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set planned [dict create]
foreach inst $spares {
    dict set planned [$inst getName] [$inst getLocation]
}
source $::env(FLOW_DIR)/tie_padding.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set spares_moved 0
foreach inst $spares {
    if {[$inst getLocation] ne [dict get $planned [$inst getName]]} {
        incr spares_moved
        puts "  spare [$inst getName] moved from [dict get $planned [$inst getName]] to [$inst getLocation]"
    }
}
puts "spares moved by legalization: $spares_moved"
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
foreach inst [concat $resized $moved] {
    puts "  changed [$inst getName] ([[$inst getMaster] getName])"
}

set nets_after [net_snapshot $block]
set changed_nets 0
dict for {name pins} $nets_before {
    if {[dict get $nets_after $name] ne $pins} {
        incr changed_nets
        puts "  design net $name changed its pins"
    }
}
puts "nets: [llength $tie_nets] tie nets added, $changed_nets design nets changed their pins"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
global_route -end_incremental -allow_congestion

# The router rips up neighbours, clock wires too, to route the tie nets.
# Each clock net is held as a special net for the route, with its wires
# copied as special wires, which the router keeps clear of, and afterwards
# becomes a plain net again with its own wires untouched.
set held_clocks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set rule [$net getNonDefaultRule]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_box [$via getBBox]
            set x [expr {[$shape xMin] - [$via_box xMin]}]
            set y [expr {[$shape yMin] - [$via_box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            # A wire of a non-default rule is widened by the rule's extra
            # spacing, so that new wires keep the rule's distance from it.
            set layer [$shape getTechLayer]
            set extra 0
            if {$rule ne "NULL"} {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL"} {
                    set extra [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
                }
            }
            odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
                [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
        }
    }
    $net setSpecial
    lappend held_clocks $net
}
puts "clock nets held for the route: [llength $held_clocks]"

detailed_route -output_drc $out/route_held_drc.rpt -verbose 1

foreach net $held_clocks {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}

# The held route's own count reads each clock via twice, as the special
# copy and the net's own, so the layout is checked by a second route with
# every net plain, which finds nothing to do where the first was clean.
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set report [open $out/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations after the ECO: $markers"
if {$markers} {
    error "the router left $markers violations"
}
check_antennas

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement

set unpowered 0
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
puts "spare supply pins left unconnected: $unpowered"
if {$unpowered} {
    error "spare cells without supplies"
}

timing_figures "after, estimated"
electrical_figures "after, estimated"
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
