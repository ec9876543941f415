# ---------------------------------------------------------------------------
# scan_swap.tcl : every flip-flop to its scan twin
# ---------------------------------------------------------------------------
# The scan enable goes to scan_en. Until the chains are stitched after global
# placement, each scan input reads its own flop's output, which loads the
# flop as a chain will and keeps every input driven.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: scan_en drives no net"
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
set swapped [dict create]
set refused {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> base]} continue

    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        lappend refused $name
        continue
    }

    # The same name, so that the register keeps the name of the RTL.
    set inst_name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]

    foreach {pin net} $links {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    set output [expr {[dict exists $links Q] ? [dict get $links Q] : [dict get $links Q_N]}]
    [$scan findITerm SCD] connect $output

    dict incr swapped "$name $base"
}

if {[llength $refused]} {
    error "scan_swap.tcl: no scan twin for [lsort -unique $refused]"
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# A gate without a test enable would stop its registers' shift clock. A
# gate's test enable may come from scan_en through buffers or inverter pairs.
proc from_port {net port_net} {
    set inverted 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        if {$net eq $port_net} {
            return [expr {!$inverted}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            return 0
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(clk)?inv_\d+$} $cell]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} $cell]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set gates_without_test 0
set gates_off_scan_en {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__dlclkp_* $name]} {
        incr gates_without_test
    }
    if {[string match sky130_fd_sc_hd__sdlclkp_* $name]} {
        if {![from_port [[$inst findITerm SCE] getNet] $scan_enable]} {
            lappend gates_off_scan_en [$inst getName]
        }
    }
}
if {$gates_without_test || [llength $gates_off_scan_en]} {
    error "scan_swap.tcl: $gates_without_test clock gates without a test enable, and these off scan_en: $gates_off_scan_en"
}

set total 0
dict for {kind count} $swapped {
    puts [format "scan swap: %6d %s" $count [lindex $kind 0]]
    incr total $count
}
puts [format "scan swap: %6d flip-flops in all" $total]
