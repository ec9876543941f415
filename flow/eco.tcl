# ---------------------------------------------------------------------------
# eco.tcl : last slew, load, setup and hold repairs on the routed layout
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/eco_session.tcl

set block [ord::get_db_block]
set out   $::env(OUT)
file mkdir $out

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

# The clock trees keep their cells and sizes. The resizer's setup repair and
# recovery otherwise trade the core tree's insertion margin for slack and
# area (run 68: a leaf buffer turned delay cell, 4.771 ns at ss).
set clock_cells {}
foreach inst [$block getInsts] {
    if {[cell_class $inst {}] eq "clock" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend clock_cells $inst
    }
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [net_snapshot $block]

# Nets that the router led far round the crowded strip below the notch and
# the channels beside the SRAMs carry most of the slew misses. Buffered
# again, their new nets took the same detours and lost up to 8 ns (run 22),
# so they are kept as they are through the repairs, unless the extraction
# reads a slew miss on them: in run 57 four pins of two such nets, read
# data of u_encoder_history[3] through the mouth of the channel between the
# history rows, stayed up to 0.05 ns over the limit through every round.
proc slew_miss_nets {block} {
    set report [file join $::env(OUT) slew_misses.txt]
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    set nets [dict create]
    foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] 1
        }
    }
    return $nets
}
set slew_nets [slew_miss_nets $block]

proc detoured {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set box [$net getTermBBox]
    set length [expr {[$wire getLength] / 1000.0}]
    set span [expr {([$box dx] + [$box dy]) / 1000.0}]
    expr {$length > 3 * $span + 100}
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && [detoured $net] && ![dict exists $slew_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "nets held through the repairs for their detours: [llength $held_nets],\
      nets with a slew miss on the extraction, never held: [dict size $slew_nets]"

global_route -start_incremental -allow_congestion

# A detoured net with a slew miss gets a buffer at the point of its route
# furthest from its pins, so that each half has half the wire. The repair
# cannot see the detour in its estimate, and the router cannot be told to
# take a shorter way: in run 58 a net of 136 um kept a route of 2,213 um.
set dbu [$block getDbUnitsPerMicron]
set detour_buffers 0
foreach name [dict keys $slew_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || ![detoured $net]} continue
    set box [$net getTermBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set furthest -1
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance > $furthest} {
            set furthest $distance
            set apex [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    if {$furthest < 0} continue
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [list $name]] -location $apex \
        -buffer_name detour_buffer -net_name detour_buffer
    incr detour_buffers
}
puts "buffers at the far point of a detoured net with a slew miss: $detour_buffers"


# ---------------------------------------------------------------------------
# Slew, load and fanout
# ---------------------------------------------------------------------------
# Margins make up for the estimates on repaired nets, which extraction
# after routing reads higher. The last round's repairs are judged on those
# estimates alone: in run 87 a buf_6 that its repair had put at the head of
# a new net of 642 um span, routed over 774 um, read 0.54 ns at ss at a 10%
# margin.
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}
repair_design -slew_margin 20 -cap_margin 10

# scan_en and scan_mode are constants in both modes, so the repair above
# sees no slew on their trees, which sign-off's electrical check reads all
# the same (run 80: 8 pins up to 0.674 ns at ss, on the scan enable tree and
# at the reset bypass selects). Their case analysis is lifted for the
# repairs below, and then set again.
set scan_ports [get_ports {scan_en scan_mode}]
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    unset_case_analysis $scan_ports
}
set dbu [$block getDbUnitsPerMicron]
set last_round [expr {[info exists ::env(ECO_LAST_ROUND)] && $::env(ECO_LAST_ROUND)}]

proc net_slew {pin} {
    set worst 0.0
    foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
        set slew [get_property $net_pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

if {!$last_round} {
    # The first two rounds repair the trees' slew and load, with every
    # other net held, since the wider margin would otherwise reach the
    # whole design (run 86: 3,032 nets after the recovery, and 0.80 ns of
    # setup lost).
    set scan_nets [dict create]
    foreach port {scan_en scan_mode} {
        dict set scan_nets [[[$block findBTerm $port] getNet] getName] 1
    }
    dict for {name unused} [scan_control_tree $block] {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set scan_nets [[$iterm getNet] getName] 1
            }
        }
    }
    set frozen_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $scan_nets [$net getName]]} continue
        $net setDoNotTouch 1
        lappend frozen_nets $net
    }
    repair_design -slew_margin 30 -cap_margin 10
    foreach net $frozen_nets {
        $net setDoNotTouch 0
    }

} else {
    # The last round's changes are judged on estimates alone, and the
    # repair's new nets across the crowded strip below the notch took
    # detours that it could not see: in run 88 a buf_8 that the third round
    # had put at the head of a 686 um span, routed over 960 um, read 0.54
    # ns at ss. The last round therefore only steps up the size of a tree
    # driver whose net reads over 0.45 ns on the extraction, until it reads
    # 0.40 ns or less, which the extraction of an unchanged net foretells.
    set family_sizes [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv))_([0-9]+)$} [$master getName] -> family kind size]} {
                dict lappend family_sizes $family $size
            }
        }
    }
    set upsized 0
    dict for {name unused} [scan_control_tree $block] {
        set inst [$block findInst $name]
        if {![regexp {^(sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv))_([0-9]+)$} [[$inst getMaster] getName] -> family kind size]} continue
        set output [get_pins -quiet $name/[expr {[string match *inv $kind] ? "Y" : "X"}]]
        if {[llength $output] != 1 || [net_slew $output] <= 0.45} continue
        foreach larger [lsort -integer -unique [dict get $family_sizes $family]] {
            if {$larger <= $size} continue
            replace_cell [sta::find_instance $name] ${family}_$larger
            if {[net_slew $output] <= 0.40} break
        }
        incr upsized
        puts [format "scan tree driver %s: %s_%d to %s, %.3f ns" $name $family $size \
                  [[$inst getMaster] getName] [net_slew $output]]
    }
    puts "scan tree drivers upsized: $upsized"
}

# A size-1 buffer or inverter of the trees whose net spans over 50 um takes
# size 4, in every round. The repairs judge a new net of this session
# without its wire: in runs 84 to 89 they put a buf_1 beside a buf_4 to drive
# the 129 um select net of one reset bypass mux, which read 0.53 to 0.56 ns
# at ss, the last time in run 89's main repair of its third round.
set strengthened 0
dict for {name unused} [scan_control_tree $block] {
    set inst [$block findInst $name]
    if {![regexp {__(buf|clkbuf|inv|clkinv)_1$} [[$inst getMaster] getName] -> kind]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set box [[$iterm getNet] getTermBBox]
        if {[$box dx] + [$box dy] > 50 * $dbu} {
            replace_cell [sta::find_instance $name] sky130_fd_sc_hd__${kind}_4
            incr strengthened
        }
    }
}
puts "scan tree drivers of over 50 um taken to size 4: $strengthened"

foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value $scan_ports
}
set_mode func

# An input that reaches logic with no buffer between gets one (enc_data[63]
# in run 22). The clock inputs of both modes feed their trees.
set clock_ports {}
foreach {mode sdc} $modes {
    set_mode $mode
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
}
set_mode func
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![buffer_master $master] && ![string match *__diode* [$master getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets -of_objects [get_ports [list [$bterm getName]]]] \
            -buffer_name port_buffer -net_name port_buffer
        puts "input buffer on [$bterm getName]"
    }
}

# ---------------------------------------------------------------------------
# Clock nets
# ---------------------------------------------------------------------------
# The repair above leaves the clock nets alone. Extraction of run 35 read
# 0.50 to 0.57 ns at ss on seven core-tree nets whose clkbuf_8 drives 13 to
# 17 leaf buffers in several units over 550 to 760 um. A clock buffer or
# inverter whose net reads over 90% of the limit at any scene takes the
# family's strongest size, ahead of the timing repairs, which then see the
# new arrivals.
set slew_limit 0.5
set upsized_clock_drivers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] != 1} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || $worst <= 0.9 * $slew_limit} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^(sky130_fd_sc_hd__clk(buf|inv))_([0-9]+)$} $master -> family kind size] && $size < 16} {
        $driver setDoNotTouch 0
        replace_cell [sta::find_instance [$driver getName]] ${family}_16
        $driver setDoNotTouch 1
        incr upsized_clock_drivers
        puts [format "clock driver %s: %s to %s_16, %.3f ns on %s" [$driver getName] $master $family $worst [$net getName]]
    } else {
        puts [format "clock net %s: %.3f ns, driver %s (%s) kept" [$net getName] $worst [$driver getName] $master]
    }
}
puts "clock drivers upsized for slew: $upsized_clock_drivers"

# A scan lockup latch alone on a leaf of the core tree stood 0.05 ns ahead
# of every register, and it set the tree's skew at ss in run 43 (3.396 ns
# against 3.444 ns, sign-off's extraction). Such a leaf's clock buffer takes
# a clock delay cell in its place. A lockup latch holds its data for half a
# cycle, so the later clock costs it no margin. A leaf that arrives less
# than 0.8 ns, about the cell's delay, before the latest register is left
# alone, since it would become the latest sink (run 68: 4.009 ns became
# 4.771 ns).
set_mode func
set latest_register 0.0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        set latest_register [expr {max($latest_register, $arrival)}]
    }
}
set delayed_latch_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set loads 0
    set latches 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
            if {[string match sky130_fd_sc_hd__dlxtn_* [[[$iterm getInst] getMaster] getName]]} {
                incr latches
            }
        }
    }
    if {$driver eq "" || $loads == 0 || $latches != $loads} continue
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} continue
    set leaf_arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
    if {$leaf_arrival eq "" || $leaf_arrival + 0.8 > $latest_register} continue
    $driver setDoNotTouch 0
    replace_cell [sta::find_instance [$driver getName]] sky130_fd_sc_hd__clkdlybuf4s25_2
    $driver setDoNotTouch 1
    incr delayed_latch_leaves
    puts "latch leaf [$driver getName] to clkdlybuf4s25_2 on [$net getName]"
}
puts "latch leaves delayed: $delayed_latch_leaves"

# The tree builder balances a gated branch against the rest only roughly.
# In run 75 the registers behind one gate of the point queue arrived 0.19
# ns before all others, which alone took the skew over its limit. A gate
# whose registers all arrive more than 0.62 ns before the latest register
# takes a clock buffer ahead of its clock input, which delays them by about
# 0.2 ns.
set early_limit [expr {$latest_register - 0.62}]
set delayed_gates 0
foreach gate [$block getInsts] {
    if {![string match *__sdlclkp_* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set earliest ""
    set queue [list $gated_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__clk(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
                continue
            }
            set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
                set earliest $arrival
            }
        }
    }
    if {$earliest eq "" || $earliest >= $early_limit} continue
    set box [$gate getBBox]
    set dbu [$block getDbUnitsPerMicron]
    $gate setDoNotTouch 0
    set delay [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name gate_delay -net_name gate_delay]
    $gate setDoNotTouch 1
    if {[catch {get_full_name $delay} delay_name]} {
        set delay_name [$delay getName]
    }
    set delay [$block findInst $delay_name]
    $delay setDoNotTouch 1
    lappend clock_cells $delay
    incr delayed_gates
    puts [format "gate %s: registers from %.3f ns, under %.3f ns, delayed" [$gate getName] $earliest $early_limit]
}
puts "gates delayed: $delayed_gates"

# The builder also leaves some leaves early: in run 80 an SRAM's leaf
# arrived 0.83 ns and a leaf of 24 registers 0.77 ns before the latest
# register at ss, and set the core tree's skew. A leaf whose sinks all
# belong to the core clock and whose earliest sink arrives more than 0.62 ns
# before the latest register takes a delay cell ahead of its input: the
# first of the cells below that brings its earliest sink past that bound,
# unless it would make its latest sink the latest register. In a trial on
# run 80's layout they added 0.20, 0.24, 0.41 and 0.55 ns. A leaf that has
# one from an earlier round steps up that cell instead.
set leaf_delay_cells {clkbuf_2 clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s25_1}
set core_sinks [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set core_sinks [get_full_name $pin] 1
}

proc leaf_span {net} {
    set earliest ""
    set latest ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] != 1 || ![dict exists $::core_sinks [get_full_name $pin]]} { return {} }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} { return {} }
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    if {$earliest eq ""} { return {} }
    return [list $earliest $latest]
}

set delayed_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![regexp {__clk(buf|inv)_16$} [[$leaf getMaster] getName]]} continue
    set span [leaf_span $net]
    if {$span eq "" || [lindex $span 0] >= $early_limit} continue
    lassign $span earliest_before latest_before
    if {$latest_before + 0.25 > $latest_register} continue

    set feeder [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$feeder eq "NULL"} continue
    set delay [$feeder getInst]
    if {[string match leaf_delay* [$delay getName]]} {
        set step [lsearch $leaf_delay_cells [string map {sky130_fd_sc_hd__ ""} [[$delay getMaster] getName]]]
        if {$step < 0 || $step == [llength $leaf_delay_cells] - 1} continue
        $delay setDoNotTouch 0
        incr step
    } else {
        set box [$leaf getBBox]
        set dbu [$block getDbUnitsPerMicron]
        $leaf setDoNotTouch 0
        set inserted [insert_buffer -buffer_cell sky130_fd_sc_hd__[lindex $leaf_delay_cells 0] \
            -load_pins [get_pins [$leaf getName]/A] \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name leaf_delay -net_name leaf_delay]
        $leaf setDoNotTouch 1
        if {[catch {get_full_name $inserted} delay_name]} {
            set delay_name [$inserted getName]
        }
        set delay [$block findInst $delay_name]
        lappend clock_cells $delay
        set step 0
    }
    for {} {$step < [llength $leaf_delay_cells]} {incr step} {
        set previous [[$delay getMaster] getName]
        replace_cell [sta::find_instance [$delay getName]] sky130_fd_sc_hd__[lindex $leaf_delay_cells $step]
        lassign [leaf_span $net] earliest latest
        if {$latest > $latest_register} {
            replace_cell [sta::find_instance [$delay getName]] $previous
            break
        }
        if {$earliest >= $early_limit} break
    }
    $delay setDoNotTouch 1
    lassign [leaf_span $net] earliest latest
    incr delayed_leaves
    puts [format "leaf %s: sinks from %.3f to %.3f ns, now %.3f to %.3f behind %s" [$leaf getName] \
              $earliest_before $latest_before $earliest $latest [[$delay getMaster] getName]]
}
puts "leaves delayed: $delayed_leaves"

# ---------------------------------------------------------------------------
# Gray pointer buses
# ---------------------------------------------------------------------------
# In mode shift one clock reaches both sides of each lane crossing, and the
# synchronizers' D pins get hold checks there, which the hold repair meets
# with delay cells. Run 35's repair put two and three of them on the bits
# of lane 3's read pointer, up to 3.2 ns at ss on one bit and 1.5 ns on
# another, and the bus spread 1.52 ns against the specification's 1.5 ns.
# The repairs here bound every Gray bit's path at 3.0 ns in mode func, with
# the clock latency left out, so that the hold repair keeps each bit
# between its hold need and the bound. The SDC's own 8 ns bound is what
# sign-off times; this one holds only for the repairs.
set gray_bound 3.0
set sdc_gray_bound 8.0
set_mode func
foreach lane {0 1 2 3} {
    set rx "u_lane_rx*${lane}*.u_rx"
    set_max_delay $gray_bound -ignore_clock_latency -from [get_clocks lane_clk$lane] \
        -to [get_cells $rx.u_ebuf.u_write_pointer_sync.first_stage*]
    set_max_delay $gray_bound -ignore_clock_latency -from [get_clocks core_clk] \
        -to [get_cells $rx.u_ebuf.u_read_pointer_sync.first_stage*]
}

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------
# Every scene of both modes is repaired at once.
repair_timing -setup -setup_margin 0.05 -skip_placing_again
repair_timing -hold -hold_margin 0.05 -skip_placing_again {*}$::env(HOLD_REPAIR_ARGS)
timing_figures repaired
electrical_figures repaired

# ---------------------------------------------------------------------------
# Area recovery
# ---------------------------------------------------------------------------
# Only a round that starts from an extracted layout with its own repairs
# behind it downsizes: on the estimates of a first round's new nets it
# traded 1.6 ns of setup at ss for its area (run 22).
if {$::env(AREA_RECOVERY)} {
    source $::env(FLOW_DIR)/eco_recovery.tcl

    # The downsizing above leaves repair buffers and long nets alone. The
    # resizer's own recovery then gives the setup slack above 0.05 ns, the
    # repairs' own margin, to area there, and the last round repairs what
    # the extraction of its changes finds. The scan enable and scan mode
    # trees are held, since both signals are constants in both modes'
    # timing: run 77's sign-off read 284 pins of the shrunk scan enable tree
    # over the slew limit, up to 4.05 ns, and run 80's 6 pins of the scan
    # mode tree, which alone had been left free.
    set scan_cells {}
    dict for {name unused} [scan_control_tree $block] {
        set inst [$block findInst $name]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend scan_cells $inst
        }
    }
    repair_timing -recover_power 100 -setup_margin 0.05 -skip_placing_again
    foreach inst $scan_cells {
        $inst setDoNotTouch 0
    }
}

foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}

# The SDC's own bound on the Gray buses again, for the figures and the
# written SDCs.
set_mode func
foreach lane {0 1 2 3} {
    set rx "u_lane_rx*${lane}*.u_rx"
    set_max_delay $sdc_gray_bound -ignore_clock_latency -from [get_clocks lane_clk$lane] \
        -to [get_cells $rx.u_ebuf.u_write_pointer_sync.first_stage*]
    set_max_delay $sdc_gray_bound -ignore_clock_latency -from [get_clocks core_clk] \
        -to [get_cells $rx.u_ebuf.u_read_pointer_sync.first_stage*]
}

# ---------------------------------------------------------------------------
# Legalization of the changed cells
# ---------------------------------------------------------------------------
# Every cell that kept its master and place is locked, so that only new,
# resized and moved cells are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} continue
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
check_placement

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------
set added   0
set resized 0
set moved   0
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        lappend changed_cells $inst
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        lappend changed_cells $inst
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
        lappend changed_cells $inst
    }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "cells: $added added, $resized resized, $moved moved, $removed removed"

# A net is routed again if it is new, if its pins changed, or if one of its
# cells changed or moved.
set nets_after [net_snapshot $block]
set touched [dict create]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach inst $changed_cells {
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

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
global_route -end_incremental -allow_congestion

detailed_route -output_drc $out/route_drc.rpt -verbose 1
set report [open $out/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations after the ECO: $markers"

set detours {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [detoured $net]} {
        lappend detours [list [expr {[[$net getWire] getLength] / 1000.0}] $name]
    }
}
puts "routed again with a detour of over 3 times the pins' half perimeter: [llength $detours]"
foreach detour [lrange [lsort -real -decreasing -index 0 $detours] 0 9] {
    puts [format "  %8.1f um  %s" {*}$detour]
}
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
foreach lib [[ord::get_db] getLibs] {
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
