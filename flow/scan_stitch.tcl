# Deveron-TDI scan stitching

source flow/session.tcl
open_stage global
set block [ord::get_db_block]

# Order scan units (a flip-flop, or a synchronizer's two stages) as a loop over their area, up
# the west half and down the east half. Each half is walked in bands about as high as the units
# are apart, every band in the opposite direction to the one before.
proc loop_order {units} {
    set units [lsort -real -index 1 $units]
    set half [expr {([llength $units] + 1) / 2}]
    set order {}
    foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] upward {1 0} {
        if {![llength $part]} continue
        set xs [lmap unit $part {lindex $unit 1}]
        set ys [lmap unit $part {lindex $unit 2}]
        set bottom [tcl::mathfunc::min {*}$ys]
        set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
        set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $bottom)}]
        set band [expr {min(60.0, max(8.0, sqrt(2.0 * $width * $height / [llength $part])))}]
        set banded {}
        foreach unit $part {
            set index [expr {int(([lindex $unit 2] - $bottom) / $band)}]
            if {!$upward} {
                set index [expr {-$index}]
            }
            lappend banded [list $index [lindex $unit 1] $unit]
        }
        set previous ""
        set row {}
        foreach item [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
            if {[lindex $item 0] ne $previous} {
                lappend order {*}[expr {[llength $order] % 2 ? [lreverse $row] : $row}]
                set row {}
                set previous [lindex $item 0]
            }
            lappend row [lindex $item 2]
        }
        lappend order {*}[expr {[llength $order] % 2 ? [lreverse $row] : $row}]
    }
    return $order
}

# Buffer a scan port beside its pin. The RTL ties each scan output low, so its tie cell goes.
proc port_buffer {bterm net} {
    set block [ord::get_db_block]
    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_buffer]
    $buffer setLocation [[$bterm getBBox] xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    set port_net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $net
        return
    }
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        if {[[$tie getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
            error "[$bterm getName] is driven by [$tie getName], not by a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
}

# Tell whether a flip-flop has an asynchronous reset, following its reset pin back through
# buffers. A flip-flop without one has that pin tied high.
proc has_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return 1
        }
        set iterm [$driver findITerm A]
    }
    return 0
}

# Move one unit that ends on a reset flip-flop to the end of a chain, the one that adds the least
# wire, because a chain that ends on a flip-flop without reset leaves its scan output unknown
# after reset.
proc end_on_reset {order} {
    set last [lindex $order end]
    if {[has_reset [lindex $last 0 end]]} {
        return $order
    }
    set best ""
    set best_cost 0.0
    set count [llength $order]
    for {set index 0} {$index < $count - 1} {incr index} {
        set unit [lindex $order $index]
        if {![has_reset [lindex $unit 0 end]]} continue
        set cost [expr {[distance $last $unit] - [distance [lindex $order $index+1] $unit]}]
        if {$index > 0} {
            set before [lindex $order $index-1]
            set after [lindex $order $index+1]
            set cost [expr {$cost + [distance $before $after] - [distance $before $unit]}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no flip-flop with a reset to end a chain on"
    }
    puts [format "scan: %s moves from place %d of %d to the end, %+.0f um of wire" \
        [[lindex $order $best 0 end] getName] [expr {$best + 1}] $count $best_cost]
    return [concat [lreplace $order $best $best] [list [lindex $order $best]]]
}

proc distance {first second} {
    return [expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}]
}

# scan flip-flops by clock
set units {}
set domain_of {}
set flop_total 0
foreach clock {cfg_clk clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[dict exists $domain_of $inst]} {
            error "[$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
        }
        dict set domain_of $inst $clock
        incr flop_total
    }
}

# Keep each synchronizer's stages together, first stage then second, because a first stage may
# feed nothing but its second stage. No chain can then end on a first stage.
set paired {}
set synchronizers 0
dict for {inst clock} $domain_of {
    if {![string match *sync_stage1* [$inst getName]]} continue
    set second ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain_of [$iterm getInst]]} {
            set second [$iterm getInst]
        }
    }
    if {$second eq "" || [dict get $domain_of $second] ne $clock} {
        error "[$inst getName] has no second stage on $clock"
    }
    dict set paired $inst $second
    dict set paired $second $inst
    lassign [$inst getLocation] x y
    dict lappend units $clock [list [list $inst $second] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr synchronizers
}
dict for {inst clock} $domain_of {
    if {[dict exists $paired $inst]} continue
    lassign [$inst getLocation] x y
    dict lappend units $clock [list [list $inst] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "scan: $flop_total scan flip-flops, [llength [dict get $units cfg_clk]] units on cfg_clk,\
    [llength [dict get $units clk]] on clk, $synchronizers synchronizers"

# Size the chains within one flip-flop of each other. Chain 0 takes every cfg_clk flip-flop
# first, which the shift constraints assume.
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend lengths [expr {$flop_total / $::env(SCAN_CHAINS) + ($chain < $flop_total % $::env(SCAN_CHAINS))}]
}
set config_order [loop_order [dict get $units cfg_clk]]
set config_flops 0
foreach unit $config_order {
    incr config_flops [llength [lindex $unit 0]]
}

# Cut the compute flip-flops into strips from west to east, one a chain, so that each chain
# loops over its own strip. A synchronizer that would overfill a strip waits for the next one.
set pending [lsort -real -index 1 [dict get $units clk]]
set strips {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set room [expr {[lindex $lengths $chain] - ($chain == 0 ? $config_flops : 0)}]
    set strip {}
    set deferred {}
    while {$room > 0 && [llength $pending]} {
        set pending [lassign $pending unit]
        set size [llength [lindex $unit 0]]
        if {$size > $room} {
            lappend deferred $unit
            continue
        }
        lappend strip $unit
        incr room -$size
    }
    set pending [concat $deferred $pending]
    if {$room != 0} {
        error "chain $chain is $room flip-flops short"
    }
    lappend strips [end_on_reset [loop_order $strip]]
}
if {[llength $pending]} {
    error "[llength $pending] scan units left over"
}

# Pass from the cfg_clk flip-flops to the clk ones through a latch that is open while cfg_clk is
# low, so that the data holds for half a shift period against the skew between the two trees.
set last_config [lindex $config_order end 0 end]
lassign [$last_config getLocation] x y
set lockup [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup]
$lockup setLocation $x $y
$lockup setPlacementStatus PLACED
set lockup_tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
$lockup_tie setLocation $x $y
$lockup_tie setPlacementStatus PLACED
set lockup_reset [odb::dbNet_create $block scan_lockup_reset]
[$lockup_tie findITerm L_HI] connect $lockup_reset
[$lockup findITerm RESET_B] connect $lockup_reset
[$lockup findITerm GATE_N] connect [[$block findBTerm cfg_clk] getNet]
[$lockup findITerm Q] connect [odb::dbNet_create $block scan_lockup_q]

# stitch
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set elements {}
    if {$chain == 0} {
        foreach unit $config_order {
            lappend elements {*}[lindex $unit 0]
        }
        lappend elements $lockup
    }
    foreach unit [lindex $strips $chain] {
        lappend elements {*}[lindex $unit 0]
    }
    set net [odb::dbNet_create $block scan_in_$chain]
    port_buffer [$block findBTerm scan_in\[$chain\]] $net
    foreach element $elements {
        set input [expr {$element eq $lockup ? "D" : "SCD"}]
        [$element findITerm $input] disconnect
        [$element findITerm $input] connect $net
        set net [[$element findITerm Q] getNet]
    }
    port_buffer [$block findBTerm scan_out\[$chain\]] $net
    lappend chains $elements
}

# chain report
set report_dir $build_dir/scan
file mkdir $report_dir
set report [open $report_dir/chains.txt w]
puts $report [format "%-6s %7s %-16s %8s %10s  %s" chain flops domains lockups "wire (um)" "first and last element"]
foreach elements $chains chain [lsearch -all $chains *] {
    set flops 0
    set lockups 0
    set domains {}
    set wire 0.0
    set previous ""
    foreach element $elements {
        if {$element eq $lockup} {
            incr lockups
        } else {
            incr flops
            if {[dict get $domain_of $element] ni $domains} {
                lappend domains [dict get $domain_of $element]
            }
        }
        if {$previous ne ""} {
            lassign [$previous getLocation] x0 y0
            lassign [$element getLocation] x1 y1
            set wire [expr {$wire + [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
        }
        set previous $element
    }
    puts $report [format "%-6d %7d %-16s %8d %10.0f  %s ... %s" $chain $flops [join $domains " then "] $lockups $wire \
        [[lindex $elements 0] getName] [[lindex $elements end] getName]]
}
close $report
file copy -force $report_dir/chains.txt $report_dir/report.txt
puts "scan: [llength $chains] chains stitched"

save_stage scan
