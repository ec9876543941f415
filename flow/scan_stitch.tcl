# ---------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by location
# ---------------------------------------------------------------------------
# Runs after global placement. Core registers are ordered along a Hilbert
# curve over the die and cut into eight chains of equal length. The four
# chains nearest the lane region each take one lane's registers as a middle
# segment, entered and left through lockup latches, so that every register
# on a scan port is clocked by the core tree.

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set chains 8
set lanes  4

set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

# ---------------------------------------------------------------------------
# Clock domain of each register
# ---------------------------------------------------------------------------
# The clock is traced back from the register's clock pin through buffers,
# inverters and clock gates to the clock mux that starts its tree.
proc clock_root {net} {
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "u_core_clock_mux.*" [$inst getName]]} {
            return core
        }
        if {[regexp {^u_lane_clock_mux\\?\[(\d)\\?\]} [$inst getName] -> lane]} {
            return lane$lane
        }
        if {[regexp {^sky130_fd_sc_hd__(s?dlclkp)_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domain_of_net [dict create]
set registers     [dict create core {} lane0 {} lane1 {} lane2 {} lane3 {}]
set unknown       {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e?df)\w+$} [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $domain_of_net $clock_net]} {
        dict set domain_of_net $clock_net [clock_root $clock_net]
    }
    set domain [dict get $domain_of_net $clock_net]
    if {$domain eq ""} {
        lappend unknown [$inst getName]
        continue
    }
    dict lappend registers $domain $inst
}
if {[llength $unknown]} {
    error "scan_stitch.tcl: no clock root for [llength $unknown] registers, e.g. [lrange $unknown 0 4]"
}

# ---------------------------------------------------------------------------
# Order along a Hilbert curve
# ---------------------------------------------------------------------------
set curve_order 10
set curve_size  [expr {1 << $curve_order}]
set curve_step  [expr {double(max([$die dx], [$die dy])) / $curve_size}]

proc hilbert_index {size x y} {
    set index 0
    for {set s [expr {$size >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc curve_sorted {insts size step} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set cell_x [expr {min($size - 1, int($x / $step))}]
        set cell_y [expr {min($size - 1, int($y / $step))}]
        lappend keyed [list [hilbert_index $size $cell_x $cell_y] $inst]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set core_order [curve_sorted [dict get $registers core] $curve_size $curve_step]
set core_count [llength $core_order]
set lane_order {}
set lane_total 0
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend lane_order [curve_sorted [dict get $registers lane$lane] $curve_size $curve_step]
    incr lane_total [llength [lindex $lane_order end]]
}

# ---------------------------------------------------------------------------
# Cut into chains
# ---------------------------------------------------------------------------
# A first cut into equal parts finds the four parts nearest each lane's
# registers. Those parts then give up as many core registers as their lane
# brings, so that all chains come out of equal length.
proc cut {order sizes} {
    set parts {}
    set start 0
    foreach size $sizes {
        lappend parts [lrange $order $start [expr {$start + $size - 1}]]
        incr start $size
    }
    return $parts
}

set equal_sizes {}
for {set part 0} {$part < $chains} {incr part} {
    set end [expr {($part + 1) * $core_count / $chains}]
    set start [expr {$part * $core_count / $chains}]
    lappend equal_sizes [expr {$end - $start}]
}
set first_cut [cut $core_order $equal_sizes]

set carrier_of_lane {}
set taken {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_centre [centre [lindex $lane_order $lane]]
    set best ""
    for {set part 0} {$part < $chains} {incr part} {
        if {$part in $taken} continue
        set gap [distance $lane_centre [centre [lindex $first_cut $part]]]
        if {$best eq "" || $gap < $best_gap} {
            set best     $part
            set best_gap $gap
        }
    }
    lappend taken $best
    lappend carrier_of_lane $best
}

set length [expr {($core_count + $lane_total) / $chains}]
set sizes  {}
set used   0
for {set part 0} {$part < $chains} {incr part} {
    set lane [lsearch $carrier_of_lane $part]
    set size [expr {$lane >= 0 ? $length - [llength [lindex $lane_order $lane]] : $length}]
    if {$part == $chains - 1} {
        set size [expr {$core_count - $used}]
    }
    lappend sizes $size
    incr used $size
}
set parts [cut $core_order $sizes]

# Chain n carries lane n, and the other parts follow in curve order.
set chain_parts {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend chain_parts [lindex $parts [lindex $carrier_of_lane $lane]]
}
for {set part 0} {$part < $chains} {incr part} {
    if {$part ni $carrier_of_lane} {
        lappend chain_parts [lindex $parts $part]
    }
}

# ---------------------------------------------------------------------------
# Lane segments
# ---------------------------------------------------------------------------
# Each lane segment goes in where it adds the least wire, away from both
# ends of its chain, and runs in whichever direction is shorter.
set chain_members {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $chain_parts $chain]
    if {$chain < $lanes} {
        set segment [lindex $lane_order $chain]
        set head [[lindex $segment 0] getLocation]
        set tail [[lindex $segment end] getLocation]
        set best ""
        for {set cut_at 1} {$cut_at < [llength $members] - 1} {incr cut_at} {
            set before [[lindex $members [expr {$cut_at - 1}]] getLocation]
            set after  [[lindex $members $cut_at] getLocation]
            set saved  [distance $before $after]
            foreach reverse {0 1} {
                set into [expr {$reverse ? $tail : $head}]
                set from [expr {$reverse ? $head : $tail}]
                set added [expr {[distance $before $into] + [distance $from $after] - $saved}]
                if {$best eq "" || $added < $best} {
                    set best         $added
                    set best_cut     $cut_at
                    set best_reverse $reverse
                }
            }
        }
        if {$best_reverse} {
            set segment [lreverse $segment]
        }
        set members [concat [lrange $members 0 [expr {$best_cut - 1}]] \
                            [list lockup] $segment [list lockup] \
                            [lrange $members $best_cut end]]
    }
    lappend chain_members $members
}

# ---------------------------------------------------------------------------
# Chain ends
# ---------------------------------------------------------------------------
# A synchronizer's first stage may feed its second stage and scan inputs,
# which func mode never selects, but nothing else. So no chain ends on one,
# and none stands just before a lockup latch, whose data input is plain.
# Such a register trades places with the nearest one before it that is not
# a first stage.
proc first_stage {inst} {
    return [expr {$inst ne "lockup" && [string match "*first_stage*" [$inst getName]]}]
}

proc clear_before {members position} {
    set back $position
    while {$back > 0 && [first_stage [lindex $members $back]]} {
        incr back -1
    }
    if {[lindex $members $back] eq "lockup" || [first_stage [lindex $members $back]]} {
        error "scan_stitch.tcl: no register to trade with before position $position"
    }
    if {$back != $position} {
        set moved   [lindex $members $back]
        set members [lreplace $members $back $back [lindex $members $position]]
        set members [lreplace $members $position $position $moved]
    }
    return $members
}

set checked {}
foreach members $chain_members {
    foreach position [lsearch -all -exact $members lockup] {
        if {[first_stage [lindex $members [expr {$position - 1}]]]} {
            set members [clear_before $members [expr {$position - 1}]]
        }
    }
    if {[first_stage [lindex $members end]]} {
        set members [clear_before $members [expr {[llength $members] - 1}]]
    }
    lappend checked $members
}
set chain_members $checked

# ---------------------------------------------------------------------------
# Connect
# ---------------------------------------------------------------------------
proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
        $q connect $net
    }
    return $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: no port $name"
    }
    return $bterm
}

set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tmaster\tclock\tx_um\ty_um"
set latch_count 0
set orphans {}
set chain_wire 0.0

for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $chain_members $chain]

    # Scan input
    set in_port [port_net $block "scan_in\[$chain\]"]
    set previous_net [$in_port getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous_net
    }
    set previous_inst ""
    set position 0
    set last_place {0 0}

    for {set index 0} {$index < [llength $members]} {incr index} {
        set member [lindex $members $index]
        if {$member eq "lockup"} {
            # Clocked by the register before it, open while that clock is low.
            # It joins the fence of the lane register beside it, so that
            # legalisation keeps it by its segment.
            set name  "u_scan_lockup_${chain}_$latch_count"
            set latch [odb::dbInst_create $block $lockup_master $name]
            lassign [$previous_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set group [$previous_inst getGroup]
            if {$group eq "NULL"} {
                set group [[lindex $members [expr {$index + 1}]] getGroup]
            }
            if {$group ne "NULL"} {
                $group addInst $latch
            }
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net  [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $previous_net
            set previous_inst $latch
            set domain [dict get $domain_of_net [[$latch findITerm GATE_N] getNet]]
            puts $report "$chain\t$position\t$name\t[$lockup_master getName]\t$domain\t[expr {$x / $dbu}]\t[expr {$y / $dbu}]"
            incr latch_count
            incr position
            continue
        }

        set scan_data [$member findITerm SCD]
        set old_net   [$scan_data getNet]
        $scan_data disconnect
        $scan_data connect $previous_net
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
            lappend orphans $old_net
        }
        set previous_net  [output_net $block $member]
        set previous_inst $member
        set domain [dict get $domain_of_net [[$member findITerm CLK] getNet]]
        lassign [$member getLocation] x y
        set step [distance [list $x $y] $last_place]
        if {$position > 0} {
            set chain_wire [expr {$chain_wire + $step}]
        }
        set last_place [list $x $y]
        puts $report "$chain\t$position\t[$member getName]\t[[$member getMaster] getName]\t$domain\t[expr {$x / $dbu}]\t[expr {$y / $dbu}]"
        incr position
    }

    # Scan output, which the RTL ties low until now
    set out_port [port_net $block "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
        $out_port disconnect
        lappend orphans $tie_net
    }
    $out_port connect $previous_net
}
close $report

# ---------------------------------------------------------------------------
# Tie cells left without a load
# ---------------------------------------------------------------------------
set removed_ties 0
foreach net [lsort -unique $orphans] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    foreach driver $drivers {
        set outputs_used 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr outputs_used
            }
        }
        if {$outputs_used == 0 && [string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            incr removed_ties
        }
    }
    odb::dbNet_destroy $net
}

foreach domain {core lane0 lane1 lane2 lane3} {
    puts [format "scan stitch: %6d registers on %s" [llength [dict get $registers $domain]] $domain]
}
for {set chain 0} {$chain < $chains} {incr chain} {
    puts [format "scan stitch: chain %d, %6d elements" $chain [llength [lindex $chain_members $chain]]]
}
puts "scan stitch: $latch_count lockup latches, $removed_ties tie cells removed"
puts [format "scan stitch: %.1f mm between chain neighbours" [expr {$chain_wire / $dbu / 1000.0}]]
