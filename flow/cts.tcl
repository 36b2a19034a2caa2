# Deveron-TDI clock tree

source flow/session.tcl
source flow/repair.tcl
source flow/scan_order.tcl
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

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Location of a pin: its cell's origin, or for a bank its pin's centre, because a bank's origin
# lies up to 350 um from its clock pins
proc pin_location {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        return [location $inst]
    }
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    return [list $x $y]
}

# Location beside a group of pins: the origin of the group's cell nearest its centroid. The
# centroid itself can fall in the free channel between the bank columns or over a bank, and
# legalization then moved a leaf buffer 70 um off it, 150 um from one of its registers.
proc beside {iterms} {
    lassign [centroid $iterms] x y
    set best {}
    set nearest 1e9
    foreach iterm $iterms {
        lassign [pin_location $iterm] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best [list $pin_x $pin_y]
        }
    }
    return $best
}

# Half perimeter in um of the box around a group of pins
proc span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Split pins into as few groups as the fanout allows, each of at most the given span in um.
# A larger set is cut across its longer side, the first part taking a whole number of full
# groups, so that every group but one is full.
proc partition {iterms span most} {
    set count [llength $iterms]
    if {$count < 2 || ($count <= $most && [span $iterms] <= $span)} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap pair [lsort -real -index 1 [lmap iterm $iterms {
        list $iterm [lindex [pin_location $iterm] $axis]}]] {lindex $pair 0}]
    set groups [expr {($count + $most - 1) / $most}]
    if {$groups > 1} {
        set first [expr {$most * (($groups + 1) / 2)}]
    } else {
        set first [expr {$count / 2}]
    }
    return [concat [partition [lrange $sorted 0 [expr {$first - 1}]] $span $most] \
        [partition [lrange $sorted $first end] $span $most]]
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
            set wire [expr {$wire + [bank_distance $x $y {*}[pin_location $iterm]]}]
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
            set other [bank_strip {*}[pin_location $iterm]]
            if {$other != $strip && $other >= 0 && $strip >= 0} {
                incr across
            }
        }
        incr nets [expr {$across > 0}]
        incr loads $across
    }
    return [list $nets $loads]
}

# Split pins as partition does, but never put pins of two strips between bank rows in one group
proc partition_by_strip {iterms span most} {
    set by_strip {}
    foreach iterm $iterms {
        dict lappend by_strip [bank_strip {*}[pin_location $iterm]] $iterm
    }
    set groups {}
    dict for {strip members} $by_strip {
        lappend groups {*}[partition $members $span $most]
    }
    return $groups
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

# One level of the tree: a buffer for each group of at most the given number of pins, which share
# one net, beside the group or at the given point. The cell is the first of the list for a group
# that spans at most small_span um, and the last otherwise. Above the leaves, a buffer with a
# single load is placed beside it and drives one buffer or gate input, so it is
# CTS_SINGLE_LOAD_BUFFER: in run P, 185 such sg13g2_buf_8 (stand-ins, lower distribution, leaf
# drivers and gate buffers of small groups) took 0.94 mW of internal power, and with
# sg13g2_buf_4 the tree stage's latest group and mean stayed within 1 ps
# (runs/r15_clock_power.rst).
proc add_level {iterms name cells span strips {small_span 0} {point {}} {most 0}} {
    if {![llength $iterms]} {
        return {}
    }
    if {!$most} {
        set most $::env(CTS_CLUSTER_SIZE)
    }
    if {$strips} {
        set groups [partition_by_strip $iterms $span $most]
    } else {
        set groups [partition $iterms $span $most]
    }
    set inputs {}
    foreach group $groups {
        set cell [expr {[span $group] <= $small_span ? [lindex $cells 0] : [lindex $cells end]}]
        if {[llength $group] == 1 && $name ne "clock_leaf_"} {
            set cell $::env(CTS_SINGLE_LOAD_BUFFER)
        }
        set location [expr {[llength $point] ? $point : [beside $group]}]
        insert_buffer -load_pins [lmap iterm $group {timer_pin $iterm}] -buffer_cell $cell \
            -buffer_name $name -location $location
        set buffer [[[[lindex $group 0] getNet] getFirstOutput] getInst]
        [[$buffer findITerm X] getNet] setSigType CLOCK
        incr ::tree_cells($name)
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

# Loads of a clock net, by whether they are clock gates
proc net_loads {net {gates 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getInst] findITerm GCLK] ne "NULL") == $gates} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Leaf, leaf driver and gate buffer levels below a set of sinks on one net, from the leaves up.
# The gate buffers stand together beside their drivers' centroid, where the gate above them is
# moved, because sg13g2_slgcp_1 is a drive-one cell whose delay grows quickly with wire.
# Returns the gate buffers' inputs.
proc add_branch {sinks} {
    lassign $::env(CTS_BUFFERS) small large
    set leaves [add_level $sinks clock_leaf_ [list $::env(CTS_LEAF_BUFFER) $small] \
        $::env(CTS_LEAF_SPAN) 1 $::env(CTS_LEAF_SMALL_SPAN)]
    set drivers [add_level $leaves clock_driver_ [list $small $large] $::env(CTS_DRIVER_SPAN) 1 $::env(CTS_DRIVER_SMALL_SPAN)]
    return [add_level $drivers clock_gate_buffer_ [list $small $large] 1e9 0 $::env(CTS_DRIVER_SMALL_SPAN) [beside $drivers]]
}

proc move_beside {inst iterms} {
    lassign [beside $iterms] x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

set ::bank_rows [bank_rows $block]
set tree_buffer [lindex $::env(CTS_BUFFERS) 0]
set trunk_buffer [lindex $::env(CTS_BUFFERS) end]

# Take the free-running sinks off both clock nets while the tree is built. Their branch is hung
# beside each clock pin at the end.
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

# Find the gates: the root gate, the gates that clock other gates, and the local gates.
set parent_gates {}
set local_gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL" || $inst eq $root_gate} continue
    if {[llength [net_loads [[$inst findITerm GCLK] getNet] 1]]} {
        lappend parent_gates $inst
    } else {
        lappend local_gates $inst
    }
}
puts "cts: [llength $local_gates] local gates, [llength $parent_gates] gates of gates ([join [lmap gate $parent_gates {$gate getName}] {, }])"

# Build the branch of every local gate and move the gate beside its gate buffers.
foreach gate $local_gates {
    set buffers [add_branch [net_loads [[$gate findITerm GCLK] getNet]]]
    if {[llength $buffers]} {
        move_beside $gate $buffers
    }
}

# Give the sinks behind the root gate alone a stand-in for the local gate, cluster by cluster.
set root_net [[$root_gate findITerm GCLK] getNet]
set stand_ins 0
foreach cluster [partition_by_strip [net_loads $root_net] $::env(CTS_DISTRIBUTION_SPAN) 1000000] {
    set buffers [add_branch $cluster]
    add_level $buffers clock_stand_in_ $tree_buffer 1e9 0
    incr stand_ins
}
puts "cts: [llength [net_loads $root_net]] sinks behind the root gate alone, in $stand_ins clusters with a stand-in each"

# Distribute each gate of gates to its gates in two levels, and move it beside them.
foreach gate $parent_gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    set second [add_level [net_loads $gate_net 1] clock_gate_middle_ $trunk_buffer $::env(CTS_DISTRIBUTION_SPAN) 0]
    set first [add_level $second clock_gate_upper_ $trunk_buffer 1e9 0 0 [beside $second]]
    move_beside $gate $first
}

# Distribute the root gate's net to the local gates and stand-ins in three levels. The gates of
# gates stay on the last level's input net, in the place of a first-level buffer.
set loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $parent_gates} {
        lappend loads $iterm
    }
}
set third [add_level $loads clock_lower_ $tree_buffer $::env(CTS_DISTRIBUTION_SPAN) 0]
set second [add_level $third clock_middle_ $trunk_buffer [expr {2 * $::env(CTS_DISTRIBUTION_SPAN)}] 0]
set first [add_level $second clock_upper_ $trunk_buffer 1e9 0 0 [beside $second] $::env(CTS_UPPER_FANOUT)]
# Repeat the long wires into the middle level, whose resistance slowed the far middle buffers by
# up to 0.4 ns.
set repeated 0
foreach input $second {
    lassign [location [[[$input getNet] getFirstOutput] getInst]] driver_x driver_y
    lassign [location [$input getInst]] x y
    if {[bank_distance $driver_x $driver_y $x $y] > $::env(CTS_REPEATER_REACH)} {
        insert_buffer -load_pins [timer_pin $input] -buffer_cell $trunk_buffer -buffer_name clock_repeater_ \
            -location [list [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]]
        [$input getNet] setSigType CLOCK
        incr repeated
    }
}
puts "cts: $repeated repeaters on wires into the middle level"
foreach name [lsort [array names ::tree_cells]] {
    puts "cts: $::tree_cells($name) $name buffers"
}

# Keep the tree buffers on the side of the bank rows that they drive.
puts "cts: [lindex [straddling_nets $block] 0] clock nets with [lindex [straddling_nets $block] 1] loads across a bank row from their driver"
sta::worst_slack_cmd max
buffers_to_bank_sides $block [tree_buffers $block]
buffers_to_bank_sides $block [tree_buffers $block]
detailed_placement
puts "cts: [lindex [straddling_nets $block] 0] clock nets with [lindex [straddling_nets $block] 1] loads across a bank row from their driver, after the moves"

# Drive the trunk from the root gate to the first distribution level from repeaters, the first
# beside the root gate.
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

# Feed the gates of gates from the first repeater. Below them the gate and the wide spread of
# their registers take about one buffer stage more than the other branches, so they start one
# stage earlier.
foreach iterm [[[$root_gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set first_net [[[$iterm getInst] findITerm X] getNet]
    }
}
foreach gate $parent_gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $first_net
}

# port buffer for the root gate and the free-running branch
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_buffer -net clk -buffer_cell $trunk_buffer -buffer_name clock_port_buffer \
    -location [list [ord::dbu_to_microns [$clock_box xMin]] [ord::dbu_to_microns [[$block getCoreArea] yMin]]]

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# The local gate or stand-in above a register's clock pin, or NULL
proc group_head {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[$inst findITerm GCLK] ne "NULL" || [string match clock_stand_in_* [$inst getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Latest slow-corner latency of the compute sinks of each group
proc group_latency {} {
    set latest_of {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set head [group_head [sta::sta_to_db_pin $pin]]
        if {$head eq "NULL" || $head eq $::root_gate} continue
        set time [latency $pin]
        if {![dict exists $latest_of $head] || [dict get $latest_of $head] < $time} {
            dict set latest_of $head $time
        }
    }
    return $latest_of
}

proc tree_report {label} {
    set times [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {latency $pin}]
    set mean [expr {[tcl::mathfunc::sum {*}$times] / [llength $times]}]
    puts [format "cts: %s, clk latency mean %.3f ns, %.3f to %.3f ns over %d sinks" \
        $label $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
proc tcl::mathfunc::sum {args} {
    return [::tcl::mathop::+ {*}$args]
}

# Latest slow-corner latency of the compute registers below each cell of the tree from the groups
# up, and the cell that drives each
proc branch_latency {} {
    set latest {}
    set driver_of {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set inst [group_head [sta::sta_to_db_pin $pin]]
        if {$inst eq "NULL" || $inst eq $::root_gate} continue
        set time [latency $pin]
        while {$inst ne $::root_gate} {
            if {![dict exists $latest $inst] || [dict get $latest $inst] < $time} {
                dict set latest $inst $time
            }
            set driver [[[[clock_input $inst] getNet] getFirstOutput] getInst]
            dict set driver_of $inst $driver
            set inst $driver
        }
    }
    return [list $latest $driver_of]
}

proc clock_input {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
}

# Delay the branches that come more than CTS_SPREAD ahead of the latest group, from the root
# down, so that one delay cell ahead of a distribution buffer serves every group below it. The
# groups left short then get their own delay cells.
tree_report "tree as built"
lassign [branch_latency] latest_of driver_of
set target [expr {[tcl::mathfunc::max {*}[dict values $latest_of]] - $::env(CTS_SPREAD)}]
set depth_of {}
dict for {inst driver} $driver_of {
    set depth 0
    for {set up $driver} {[dict exists $driver_of $up]} {set up [dict get $driver_of $up]} {
        incr depth
    }
    lappend depth_of [list $inst $depth]
}
set added_of {}
set cells 0
set padded 0
foreach pair [lsort -integer -index 1 $depth_of] {
    set inst [lindex $pair 0]
    set driver [dict get $driver_of $inst]
    set above [expr {[dict exists $added_of $driver] ? [dict get $added_of $driver] : 0.0}]
    set early [expr {$target - [dict get $latest_of $inst] - $above}]
    if {$early > 0.03} {
        set added [add_delay [list [clock_input $inst]] $early]
        if {$added} {
            incr cells $added
            incr padded
            set above [expr {$above + $early}]
        }
    }
    dict set added_of $inst $above
}
puts [format "cts: branches, latest group %.3f ns, %d cells delayed toward %.3f ns with %d delay cells" \
    [tcl::mathfunc::max {*}[dict values $latest_of]] $padded $target $cells]
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach pass {1 2} {
    set latest_of [group_latency]
    set padded 0
    set cells 0
    dict for {head time} $latest_of {
        if {$time >= $target - 0.03} continue
        set added [add_delay [list [clock_input $head]] [expr {$target - $time}]]
        incr cells $added
        incr padded [expr {$added > 0}]
    }
    puts [format "cts: pass %d, latest group %.3f ns, %d of %d groups delayed toward %.3f ns with %d cells" \
        $pass [tcl::mathfunc::max {*}[dict values $latest_of]] $padded [dict size $latest_of] $target $cells]
    if {!$cells} break
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
tree_report "tree balanced"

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

# Order the scan chains by the tree, so that consecutive flip-flops share a leaf where they can.
# A pair on two local gates costs 250 um of scan wire: on the placement with spare groups, 100 um
# left 906 shift-hold cells at global route and 250 um left 558, for twice the wire on four chains
# (runs/r14_spares.rst).
order_chains_by_tree $block 250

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
