# Deveron-TDI clock tree

source flow/session.tcl
source flow/repair.tcl
open_stage place
set block [ord::get_db_block]
set root_gate [sta::sta_to_db_inst [get_cells u_root_gate.*]]

# Slow-corner latency of a clock pin in ns, midway between its early and late arrival
proc latency {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get [lindex $arrivals 1] slow]]
}

proc timer_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set x [expr {$x + [ord::dbu_to_microns $pin_x] / [llength $iterms]}]
        set y [expr {$y + [ord::dbu_to_microns $pin_y] / [llength $iterms]}]
    }
    return [list $x $y]
}

# Put delay cells ahead of pins that share a net, for about the given delay in ns. Each step is
# the cell's slow-corner delay in place, less what it saves the driver before it.
proc add_delay {iterms delay} {
    set cells 0
    foreach {cell step share} {sg13g2_dlygate4sd3_1 0.60 1.0 sg13g2_dlygate4sd1_1 0.24 1.0 sg13g2_buf_2 0.13 0.5} {
        while {$delay > $share * $step} {
            insert_buffer -load_pins [lmap iterm $iterms {timer_pin $iterm}] -buffer_cell $cell \
                -buffer_name clock_delay -location [beside $iterms]
            set delay [expr {$delay - $step}]
            incr cells
        }
    }
    return $cells
}

proc clock_buffer {iterm} {
    return [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]
}

# Location beside a group of pins: the origin of the group's cell nearest its centroid. The
# centroid itself can fall in the free channel between the bank columns or over a bank, and
# legalization then moved a leaf buffer 70 um off it, 150 um from one of its registers.
proc beside {iterms} {
    lassign [centroid $iterms] x y
    set best {}
    set nearest 1e9
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set pin_x [ord::dbu_to_microns $pin_x]
        set pin_y [ord::dbu_to_microns $pin_y]
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best [list $pin_x $pin_y]
        }
    }
    return $best
}

# Split pins into groups that each span at most the given distance in um and hold at most the
# given number of pins, halving a larger group across its longer side.
proc partition {iterms span {most 1000000}} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {($width + $height <= $span && [llength $iterms] <= $most) || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted {}
    foreach pair [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]] {
        lappend sorted [lindex $pair 0]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [partition [lrange $sorted 0 [expr {$half - 1}]] $span $most] \
        [partition [lrange $sorted $half end] $span $most]]
}

# The banks block Metal1 to Metal4, and Metal5 over them carries their supply straps, so a wire
# that joins the logic strips above and below a row of banks has to pass beside the row: left of
# the banks, through the gap between the two bank columns, or right of them. In run D a tree net
# with its driver just above the lane (1, 0) banks and a load just below them was routed 908 um
# long for 415 um between its pins, and every register behind it came 0.25 ns later than the
# placement estimate that the tree was balanced on. The procedures below measure wire with these
# detours, so that clock buffers and leaf groups are kept on the side of the banks that they drive.
proc bank_rows {block} {
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        set key [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        dict lappend rows $key [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
    set core [$block getCoreArea]
    set core_left [ord::dbu_to_microns [$core xMin]]
    set core_right [ord::dbu_to_microns [$core xMax]]
    set result {}
    dict for {key spans} $rows {
        # passages: the stretches of the core's width that no bank of the row covers
        set passages {}
        set from $core_left
        foreach span [lsort -real -index 0 $spans] {
            lassign $span left right
            if {$left > $from} {
                lappend passages [list $from $left]
            }
            set from [expr {max($from, $right)}]
        }
        if {$from < $core_right} {
            lappend passages [list $from $core_right]
        }
        lappend result [list {*}$key $passages]
    }
    return $result
}

# Length in um of a wire between two points that passes beside the bank rows between them
proc bank_distance {x1 y1 x2 y2} {
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    set horizontal [expr {abs($x1 - $x2)}]
    foreach row $::bank_rows {
        lassign $row bottom top passages
        if {$low >= $top || $high <= $bottom} continue
        set best 1e9
        foreach passage $passages {
            lassign $passage left right
            set cost [expr {abs($x1 - $x2) + 2 * max(0.0, max($left - max($x1, $x2), min($x1, $x2) - $right))}]
            set best [expr {min($best, $cost)}]
        }
        set horizontal [expr {max($horizontal, $best)}]
    }
    return [expr {$horizontal + $high - $low}]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The strip between bank rows that a point lies in, counted from the bottom, or -1 for a point
# beside every row (left or right of the banks, or in the gap between the bank columns), from
# where a wire reaches any strip without a detour
proc bank_strip {x y} {
    set strip 0
    set free 1
    foreach row $::bank_rows {
        lassign $row bottom top passages
        set beside 0
        foreach passage $passages {
            lassign $passage left right
            if {$x >= $left && $x <= $right} {
                set beside 1
            }
        }
        if {!$beside} {
            set free 0
        }
        if {$y >= $top} {
            incr strip
        }
    }
    return [expr {$free ? -1 : $strip}]
}

# Split pins as partition does, but never put pins of two strips between bank rows in one group
proc partition_by_strip {iterms span {most 1000000}} {
    set by_strip {}
    foreach iterm $iterms {
        dict lappend by_strip [bank_strip {*}[location [$iterm getInst]]] $iterm
    }
    set groups {}
    dict for {strip members} $by_strip {
        lappend groups {*}[partition $members $span $most]
    }
    return $groups
}

# Clock tree buffers, from the root down
proc tree_buffers {block} {
    set levels {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || ![clock_buffer $output]
            || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
            || ![sta::is_clock [timer_pin [$inst findITerm A]]]} continue
        set depth 0
        set net [[$inst findITerm A] getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [clock_buffer [$net getFirstOutput]]} {
            incr depth
            set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        }
        lappend levels [list $depth $inst]
    }
    return [lmap pair [lsort -integer -index 0 $levels] {lindex $pair 1}]
}

# Wire of a clock buffer standing at a point: from the driver of its input, and to each load
proc buffer_wire {inst x y} {
    set wire 0.0
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [$input getFirstOutput] ne "NULL"} {
        set wire [bank_distance $x $y {*}[location [[$input getFirstOutput] getInst]]]
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set wire [expr {$wire + [bank_distance $x $y {*}[location [$iterm getInst]]]}]
        }
    }
    return $wire
}

# Move each tree buffer to the side of the nearest bank rows where its wires, detours beside the
# banks included, are shortest, onto the spot of a standard cell in that strip, from the root down.
# The builder places its buffers at the middle of their loads, which can fall just above a bank
# row whose far side holds the buffer's driver and half its loads.
proc buffers_to_bank_sides {block buffers} {
    # spots of standard cells, by strip, as places that legalization keeps
    set spots {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
        lassign [location $inst] x y
        dict lappend spots [bank_strip $x $y] [list $x $y]
    }
    set moved 0
    set saved 0.0
    foreach inst $buffers {
        lassign [location $inst] x y
        set here [buffer_wire $inst $x $y]
        set strip [bank_strip $x $y]
        set best_wire $here
        set best {}
        foreach other [list [expr {$strip - 1}] [expr {$strip + 1}]] {
            if {$strip < 0 || ![dict exists $spots $other]} continue
            # nearest spot in the other strip
            set nearest 1e9
            set spot {}
            foreach candidate [dict get $spots $other] {
                lassign $candidate spot_x spot_y
                set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set spot $candidate
                }
            }
            if {$nearest > 250} continue
            set wire [buffer_wire $inst {*}$spot]
            if {$wire < $best_wire - 50} {
                set best_wire $wire
                set best $spot
            }
        }
        if {[llength $best]} {
            lassign $best spot_x spot_y
            $inst setLocation [ord::microns_to_dbu $spot_x] [ord::microns_to_dbu $spot_y]
            incr moved
            set saved [expr {$saved + $here - $best_wire}]
        }
    }
    puts [format "cts: %d tree buffers moved to the other side of a bank row, %.0f um of wire saved" $moved $saved]
}

# Clock nets with a load in another strip than their driver, and those loads
proc straddling_nets {block} {
    set nets 0
    set loads 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        set strip [bank_strip {*}[location [[$net getFirstOutput] getInst]]]
        set across 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set other [bank_strip {*}[location [$iterm getInst]]]
            if {$other != $strip && $other >= 0 && $strip >= 0} {
                incr across
            }
        }
        incr nets [expr {$across > 0}]
        incr loads $across
    }
    return [list $nets $loads]
}

# A dummy load that the builder hung on a leaf net to balance it, an inverter driving nothing
proc dummy_load {iterm} {
    set output [[$iterm getInst] findITerm Y]
    return [expr {$output ne "NULL" && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1)}]
}

# Move every dummy load that stands across a bank row from its driver beside the driver. In the
# first build with buffers kept on their side of the banks, the leaf of u_drain.first_clk above the
# lane (1, 0) banks kept a dummy load below them, and its wire through the gap between the bank
# columns made its registers the latest of the tree at 2.92 ns extracted (2.53 ns estimated).
proc dummies_to_drivers {block} {
    set moved 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || ![clock_buffer $output]} continue
        lassign [location $inst] x y
        set strip [bank_strip $x $y]
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal] || ![dummy_load $iterm]} continue
            set dummy [$iterm getInst]
            if {[bank_strip {*}[location $dummy]] != $strip} {
                $dummy setLocation {*}[$inst getLocation]
                incr moved
            }
        }
    }
    puts "cts: $moved dummy loads across a bank row from their driver moved beside it"
}

# Move the buffer of a slow or distant leaf net beside its registers, with its dummy loads, and
# give each further group of them a copy of the buffer on the same input net, so that every
# register keeps its number of stages. The builder left the buffers that split a leaf's fanout at
# their parent, up to 400 um from their registers. Their clock pins came within 10 ps of the
# typical slew limit before extraction, and up to 216 ps against 150 ps after it, on leaf nets
# whose estimated slew was under the limit but whose buffer stood over 200 um from the registers.
# The groups widen until the copies fit under the input net's fanout limit, because a buffer
# behind the leaf made its registers the latest of the tree.
proc spread_leaves {block span limit offset} {
    set slow_leaves {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || ![clock_buffer $output]
            || ![sta::is_clock [timer_pin [$inst findITerm A]]]} continue
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && ![clock_buffer $iterm] && [[$iterm getInst] findITerm GCLK] eq "NULL"
                && ![dummy_load $iterm]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} continue
        set slew [tcl::mathfunc::max {*}[lmap iterm $loads {get_property [timer_pin $iterm] slew_max}]]
        lassign [centroid $loads] x y
        lassign [centroid [list $output]] buffer_x buffer_y
        set strip [bank_strip $buffer_x $buffer_y]
        set across 0
        foreach iterm $loads {
            set other [bank_strip {*}[location [$iterm getInst]]]
            if {$other != $strip && $other >= 0} {
                set across 1
            }
        }
        if {$slew > $limit || abs($x - $buffer_x) + abs($y - $buffer_y) > $offset || $across} {
            lappend slow_leaves $inst
        }
    }

    set copies 0
    set widened 0
    foreach inst $slow_leaves {
        set loads {}
        set dummies {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[dummy_load $iterm]} {
                lappend dummies [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        set input [[$inst findITerm A] getNet]
        set room $::env(CTS_CLUSTER_SIZE)
        foreach iterm [$input getITerms] {
            if {[$iterm isInputSignal]} {
                incr room -1
            }
        }
        set width $span
        set groups [partition_by_strip $loads $width $::env(CTS_CLUSTER_SIZE)]
        while {[llength $groups] > $room + 1} {
            set width [expr {$width * 1.5}]
            if {$width > 4000} {
                # The strips alone need more copies than the input net has room for.
                set groups [partition $loads $width $::env(CTS_CLUSTER_SIZE)]
            } else {
                set groups [partition_by_strip $loads $width $::env(CTS_CLUSTER_SIZE)]
            }
            incr widened
        }
        foreach group [lrange $groups 1 end] {
            set name clock_spread_$copies
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            lassign [beside $group] x y
            $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $copy setPlacementStatus PLACED
            set copy_net [odb::dbNet_create $block ${name}_net]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $copy_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr copies
        }
        lassign [beside [lindex $groups 0]] x y
        foreach moved [concat [list $inst] $dummies] {
            $moved setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        }
    }
    puts "cts: [llength $slow_leaves] leaf nets over $limit ns, $offset um from their registers or across a bank row moved beside them, with $copies copies of their buffers, $widened groups widened to fit the fanout limit"
}

# Take the free-running sinks off both clock nets while the tree is built. The builder would
# balance them against the whole gated tree with a chain of 28 sg13g2_buf_16, which runs in
# every cycle, idle or not.
set free_pins {}
foreach clock {clk cfg_clk} {
    set sinks {}
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[[$iterm getInst] findITerm GCLK] eq "NULL"} {
            lappend sinks $iterm
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
    }
    dict set free_pins $clock $sinks
    puts "cts: [llength $sinks] free-running sinks taken off $clock"
}

# Build the tree of the smaller buffer, without balancing the gates' own delay. The builder's
# balancing padded late branches with up to eight sg13g2_buf_16 each, ahead of the local gates,
# where they run whenever the root gate is open. The smaller buffer took a fifth off the clock
# power for 0.05 ns more insertion delay.
set tree_buffer [lindex $::env(CTS_BUFFERS) 0]
set trunk_buffer [lindex $::env(CTS_BUFFERS) end]
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -no_insertion_delay -repair_clock_nets

# Split the loads of every clock buffer over the fanout limit among new buffers beside them. The
# builder gave the roots of eleven gated trees 16 loads, and closer buffers took the insertion
# delay over 2.8 ns.
sta::worst_slack_cmd max
set split 0
foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![clock_buffer $output]
        || ![sta::is_clock [timer_pin [$inst findITerm A]]]} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
    set loads [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $::env(CTS_CLUSTER_SIZE)} {
        set part [lrange $loads $first [expr {$first + $::env(CTS_CLUSTER_SIZE) - 1}]]
        insert_buffer -load_pins [lmap iterm $part {timer_pin $iterm}] -buffer_cell $tree_buffer \
            -buffer_name clock_split -location [beside $part]
    }
    incr split
}
puts "cts: loads of $split clock buffers split"

# Keep the tree buffers on the side of the bank rows that they drive.
set ::bank_rows [bank_rows $block]
puts "cts: [lindex [straddling_nets $block] 0] clock nets with [lindex [straddling_nets $block] 1] loads across a bank row from their driver"
buffers_to_bank_sides $block [tree_buffers $block]
buffers_to_bank_sides $block [tree_buffers $block]
detailed_placement
puts "cts: [lindex [straddling_nets $block] 0] clock nets with [lindex [straddling_nets $block] 1] loads across a bank row from their driver, after the moves"

# Drive the trunk to the tree's root from repeaters, the first beside the root gate. The builder
# leaves this wire unbuffered, and the root gate took 0.7 ns to drive it, with a 0.87 ns slew.
set trunk [[$root_gate findITerm GCLK] getNet]
set roots {}
foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal]} {
        lappend roots $iterm
    }
}
lassign [centroid [list [$root_gate findITerm GCLK]]] start_x start_y
lassign [centroid $roots] end_x end_y
set trunk_length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set repeaters [expr {max(1, round($trunk_length / $::env(CTS_TRUNK_SPACING)))}]
for {set index 0} {$index < $repeaters} {incr index} {
    set fraction [expr {double($index) / $repeaters}]
    insert_buffer -net [$trunk getName] -buffer_cell $trunk_buffer -buffer_name clock_trunk_$index \
        -location [list [expr {$start_x + $fraction * ($end_x - $start_x)}] [expr {$start_y + $fraction * ($end_y - $start_y)}]]
    set trunk [[lindex $roots 0] getNet]
}
puts [format "cts: trunk of %d repeaters over %.0f um" $repeaters $trunk_length]

# port buffer for the root gate and the free-running branch
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_buffer -net clk -buffer_cell $trunk_buffer -buffer_name clock_port_buffer \
    -location [list [ord::dbu_to_microns [$clock_box xMin]] [ord::dbu_to_microns [[$block getCoreArea] yMin]]]

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# split slow leaf nets
spread_leaves $block $::env(CTS_LEAF_SPAN) $::env(CTS_LEAF_SLEW) $::env(CTS_LEAF_OFFSET)
dummies_to_drivers $block
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# Gates on the clock path of a pin, nearest first, up to the clock port
proc gates_above {iterm} {
    set gates {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            lappend gates $inst
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return $gates
}

# Latest slow-corner latency of the compute registers below a gate, or below no nested gate for NULL
proc latest_below {gate nested} {
    set latest 0.0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set gates [gates_above [sta::sta_to_db_pin $pin]]
        if {$gate eq "NULL"} {
            set inside 1
            foreach inst $gates {
                if {$inst in $nested} {
                    set inside 0
                }
            }
        } else {
            set inside [expr {$gate in $gates}]
        }
        if {$inside} {
            set latest [expr {max($latest, [latency $pin])}]
        }
    }
    return $latest
}

# Tap every gate that clocks other gates from higher up the tree, through a copy of the tree
# buffer that it taps, placed beside that buffer. Its registers sit one gate and one buffer level
# deeper than the rest, and would set the latest sink of the whole tree, toward which every other
# group is then delayed. The tap climbs one level at a time until those registers come no later
# than the rest, and stops below the root gate.
set nested {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL" || $inst eq $root_gate} continue
    set parent [lindex [gates_above [$inst findITerm CLK]] 0]
    if {$parent ne "" && $parent ne $root_gate && $parent ni $nested && $root_gate in [gates_above [$parent findITerm CLK]]} {
        lappend nested $parent
    }
}
set others [latest_below NULL $nested]
set taps 0
foreach gate $nested {
    set clock_pin [$gate findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    set before [latest_below $gate $nested]
    set latest $before
    set tap NULL
    set levels 0
    while {$latest > $others + 0.02} {
        set source [[[$driver getInst] findITerm A] getNet]
        if {$source eq "NULL" || [$source getFirstOutput] eq "NULL"
            || [[[$source getFirstOutput] getInst] findITerm GCLK] ne "NULL"} break
        if {$tap eq "NULL"} {
            set tap [odb::dbInst_create $block [[$driver getInst] getMaster] clock_tap_$taps]
            set tap_net [odb::dbNet_create $block clock_tap_${taps}_net]
            incr taps
            $tap_net setSigType CLOCK
            [$tap findITerm X] connect $tap_net
            $clock_pin disconnect
            $clock_pin connect $tap_net
        } else {
            [$tap findITerm A] disconnect
        }
        [$tap findITerm A] connect $source
        $tap setLocation {*}[[$driver getInst] getLocation]
        $tap setPlacementStatus PLACED
        set driver [$source getFirstOutput]
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set latest [latest_below $gate $nested]
        incr levels
    }
    puts [format "cts: %s tapped %d levels up, its registers from %.3f to %.3f ns against %.3f ns for the rest" \
        [$gate getName] $levels $before $latest $others]
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# Bring every group of compute sinks to within the allowed spread of the latest sink. A group is
# a local gate's registers, delayed behind the gate when it drives buffers and ahead of it when
# it drives registers, or the registers and macros behind the root gate alone on one leaf buffer.
# Those get a leaf buffer of their own in the first pass, because the builder mixes them with
# local gates, and their delay in the next. Later passes add to the groups left short.
foreach pass {1 2 3} {
    set latest_of {}
    set sinks_of {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set leaf [[[$iterm getNet] getFirstOutput] getInst]
        set group $leaf
        while {[$group findITerm GCLK] eq "NULL"} {
            set group [[[[$group findITerm A] getNet] getFirstOutput] getInst]
        }
        if {$group eq $root_gate} {
            set group $leaf
            dict lappend sinks_of $group $iterm
        }
        set time [latency $pin]
        if {![dict exists $latest_of $group] || [dict get $latest_of $group] < $time} {
            dict set latest_of $group $time
        }
    }
    if {$pass == 1} {
        set target [expr {[tcl::mathfunc::max {*}[dict values $latest_of]] - $::env(CTS_SPREAD)}]
    }
    set padded 0
    set cells 0
    dict for {group time} $latest_of {
        if {$time >= $target - 0.05} continue
        if {[dict exists $sinks_of $group]} {
            set sinks [dict get $sinks_of $group]
            if {[llength [[[$group findITerm X] getNet] getITerms]] > [llength $sinks] + 1} {
                insert_buffer -load_pins [lmap iterm $sinks {timer_pin $iterm}] -buffer_cell $tree_buffer \
                    -buffer_name clock_leaf -location [beside $sinks]
                continue
            }
            set loads [list [$group findITerm A]]
        } else {
            set loads {}
            foreach iterm [[[$group findITerm GCLK] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[lsearch [lmap iterm $loads {clock_buffer $iterm}] 0] >= 0} {
                set loads [list [$group findITerm CLK]]
            }
        }
        set added [add_delay $loads [expr {$target - $time}]]
        incr cells $added
        incr padded [expr {$added > 0}]
    }
    puts [format "cts: pass %d, latest sink %.3f ns, %d of %d groups delayed toward %.3f ns with %d cells" \
        $pass [tcl::mathfunc::max {*}[dict values $latest_of]] $padded [dict size $latest_of] $target $cells]
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Hang each clock's free-running sinks on a branch beside its pin, on leaf buffers of eight
# sinks at most, with delay cells ahead of each leaf up to the mean latency of the clock's
# registers.
foreach clock {clk cfg_clk} {
    set target [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure $clock] 2] slow]]
    set feed [[$block findBTerm $clock] getNet]
    foreach iterm [$feed getITerms] {
        if {[clock_buffer $iterm]} {
            set feed [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set sinks [dict get $free_pins $clock]
    foreach iterm $sinks {
        $iterm connect $feed
    }
    estimate_parasitics -placement
    set leaves {}
    foreach cluster [partition_by_strip $sinks $::env(CTS_LEAF_SPAN) $::env(CTS_CLUSTER_SIZE)] {
        insert_buffer -load_pins [lmap iterm $cluster {timer_pin $iterm}] -buffer_cell $tree_buffer \
            -buffer_name ${clock}_free_leaf -location [beside $cluster]
        lappend leaves [list [[[[[lindex $cluster 0] getNet] getFirstOutput] getInst] findITerm A] [lindex $cluster 0]]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set cells 0
    foreach leaf $leaves {
        lassign $leaf input sink
        foreach pass {1 2 3} {
            set early [expr {$target - [latency [timer_pin $sink]]}]
            if {$early < 0.06} break
            incr cells [add_delay [list $input] $early]
            estimate_parasitics -placement
            sta::worst_slack_cmd max
        }
    }
    set times [lmap iterm $sinks {latency [timer_pin $iterm]}]
    puts [format "cts: %s free-running branch, %d sinks on %d leaf buffers behind %d delay cells, %.3f to %.3f ns against a mean of %.3f ns" \
        $clock [llength $sinks] [llength $leaves] $cells [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target]
}
detailed_placement

# Read the constraints again as they stand once the tree is built, and leave the test controls
# free, so that shift paths get hold repair too.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

# Repair setup, hold, then setup again once the hold buffers are legalized, because they took up
# to 0.03 ns of setup slack on shared paths.
repair_setup cts 80 placement
puts "cts: [repair_shift_hold cts $::env(CTS_HOLD_MARGIN) placement] delay cells at scan data pins"
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_utilization 80
detailed_placement
estimate_parasitics -placement
repair_setup cts 80 placement

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
lassign [audit_clock_leaves cts $::env(CTS_LEAF_OFFSET)] far_leaves farthest_leaf
lassign [straddling_nets $block] straddling_nets straddling_loads
puts "cts: $straddling_nets clock nets with $straddling_loads loads across a bank row from their driver at the end"

save_stage cts

# timing at both corners, in functional mode
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
set report_dir $build_dir/cts
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $report_dir/setup_slow.txt
report_checks -path_delay max -scenes fast -group_path_count 5 > $report_dir/setup_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 20 -format full_clock_expanded > $report_dir/hold_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $report_dir/hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

# Registers on port paths, whose latency signoff holds to the clock's mean
set inputs [get_ports {s_axis_* m_axis_tready reg_req reg_we reg_addr* reg_wdata* scan_in*}]
set outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast s_axis_tready reg_ack reg_rdata* scan_out*}]
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
}

set report [open $report_dir/report.txt w]
foreach clock {clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
        set times {}
        set offsets {}
        dict for {pin corners} $pins {
            set time [sta::time_sta_ui [dict get $corners $corner]]
            lappend times $time
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                lappend offsets [expr {$time - [sta::time_sta_ui $mean]}]
            }
        }
        puts $report [format "%-7s %-4s latency mean %6.3f ns, %6.3f to %6.3f over %4d registers, port registers %+.3f to %+.3f" \
            $clock $corner [sta::time_sta_ui $mean] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [llength $times] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
        puts $report [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $corner $check \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}

# worst slew at a register's clock pin, over both corners
set slews [lsort -real -decreasing -index 0 [lmap pin [all_registers -clock_pins] {
    list [get_property $pin slew_max] [get_full_name $pin]}]]
puts $report [format "clock pin slew at most %.3f ns at %s" {*}[lindex $slews 0]]
puts $report [format "leaf nets with a register over %s um from the buffer %d, farthest %.0f um" \
    $::env(CTS_LEAF_OFFSET) $far_leaves $farthest_leaf]
puts $report "clock nets with a load across a bank row from their driver $straddling_nets ($straddling_loads loads)"
close $report
