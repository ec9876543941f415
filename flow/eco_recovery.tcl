# ---------------------------------------------------------------------------
# eco_recovery.tcl : cells downsized where every scene leaves slack
# ---------------------------------------------------------------------------
# A cell steps down one drive strength where every scene leaves each of its
# pins at least the reserves below. Registers, latches, delay cells, ties,
# the clock trees and the scan control trees keep their sizes, and so do cells
# on a held net or on one over 150 um long, whose new route could take a
# detour. A cell on the worst path of an end that the recovery took below
# the setup margin, or below its slack before, gets its size back until no
# such end is left.
set setup_reserve 0.5
set hold_reserve  0.05
set longest_net   150.0

# Extraction of the recovered layout read setup 14 ps worse than this
# session's estimate on the changed nets (run 31: +0.004 ns here, -0.010 ns
# at sign-off), so the recovery keeps the repair's own margin.
set setup_margin  0.05

# Ends below the margin (setup) or below zero (hold), with their slack
proc ends_under {setup_margin} {
    set ends [dict create]
    foreach scene $::scenes {
        foreach {side margin} [list max $setup_margin min 0] {
            foreach path [find_timing_paths -scenes $scene -path_delay $side -slack_max $margin \
                              -group_path_count 1000000 -endpoint_path_count 1] {
                dict set ends [list $scene $side [get_full_name [$path pin]]] \
                    [list [$path pin] [sta::time_sta_ui [$path slack]]]
            }
        }
    }
    return $ends
}

set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [$master getName] -> family size]} {
            dict lappend sizes $family $size
        }
    }
}
set smaller [dict create]
dict for {family strengths} $sizes {
    set strengths [lsort -integer -unique $strengths]
    for {set index 1} {$index < [llength $strengths]} {incr index} {
        set down ${family}_[lindex $strengths [expr {$index - 1}]]
        if {[llength [get_lib_cells -quiet */$down]]} {
            dict set smaller ${family}_[lindex $strengths $index] $down
        }
    }
}

set held [dict create]
foreach net $held_nets {
    dict set held [$net getName] 1
}
set scan_tree [scan_control_tree $block]

set under_before [ends_under $setup_margin]
set masters_before [dict create]

# Extraction after run 31's recovery read 0.60 to 0.67 ns of slew at ss,
# over the 0.5 ns limit, where it had stepped o21ai_1 down to o21ai_0 ahead
# of an xor's input. The repair after it had read them under the limit on
# its own estimates, so no gate goes down to a size 0.
set downsized {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set masters_before [$inst getName] $master
    if {[$inst isDoNotTouch] || ![dict exists $smaller $master] || [string match *_0 [dict get $smaller $master]]} continue
    if {[regexp {__(s?e?df|s?dl|conb|diode)} $master]} continue
    if {[cell_class $inst $scan_tree] ne "logic" && [cell_class $inst $scan_tree] ne "repair_buffers"} continue
    set fits 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {[dict exists $held [$net getName]] || ($wire ne "NULL" && [$wire getLength] > $longest_net * 1000)} {
            set fits 0
            break
        }
    }
    if {!$fits} continue
    set cell [sta::find_instance [$inst getName]]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin slack_max] < $setup_reserve || [get_property $pin slack_min] < $hold_reserve} {
            set fits 0
            break
        }
    }
    if {$fits} {
        lappend downsized $cell [dict get $smaller $master]
    }
}
foreach {cell master} $downsized {
    replace_cell $cell $master
}
puts "area recovery: [expr {[llength $downsized] / 2}] cells one drive strength down"

# Extraction read up to 0.53 ns at ss on nets that this repair, at a 10%
# margin, had left at the limit after the recovery (trial on run 31).
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 0.05 -skip_placing_again {*}$::env(HOLD_REPAIR_ARGS)

# A downsized cell counts against an end if it lies on the end's worst path
# or loads one of that path's nets.
for {set pass 1} {$pass <= 10} {incr pass} {
    set newly_failing 0
    set restored [dict create]
    dict for {end figures} [ends_under $setup_margin] {
        lassign $figures pin slack
        if {[dict exists $under_before $end] && $slack >= [lindex [dict get $under_before $end] 1] - 0.001} continue
        incr newly_failing
        lassign $end scene side
        foreach path_end [find_timing_paths -scenes $scene -path_delay $side -to $pin] {
            set suspects {}
            foreach path_pin [[$path_end path] pins] {
                if {[$path_pin is_top_level_port]} continue
                lappend suspects [$path_pin instance]
                foreach net [get_nets -quiet -of_objects $path_pin] {
                    foreach load [get_pins -quiet -of_objects $net] {
                        if {![$load is_top_level_port]} {
                            lappend suspects [$load instance]
                        }
                    }
                }
            }
            foreach cell $suspects {
                set name [get_full_name $cell]
                set inst [$block findInst $name]
                if {$inst eq "NULL" || ![dict exists $masters_before $name]} continue
                set master [dict get $masters_before $name]
                if {[[$inst getMaster] getName] ne $master} {
                    replace_cell $cell $master
                    dict set restored $name 1
                }
            }
        }
    }
    puts "area recovery check $pass: $newly_failing ends lost slack below the margin, [dict size $restored] cells restored"
    if {$newly_failing == 0 || [dict size $restored] == 0} break
}

set newly_failing {}
dict for {end figures} [ends_under $setup_margin] {
    if {![dict exists $under_before $end] || [lindex $figures 1] < [lindex [dict get $under_before $end] 1] - 0.001} {
        lappend newly_failing [concat $end [lindex $figures 1]]
    }
}
puts "ends that the area recovery left below the margin or below their slack before it: [llength $newly_failing]"
foreach end [lrange $newly_failing 0 19] {
    puts "  $end"
}
timing_figures recovered
electrical_figures recovered
area_figures recovered $block
