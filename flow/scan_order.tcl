# Deveron-TDI scan order by clock tree

# Tell whether a chain passes through a cell on its way between two elements
proc scan_path_cell {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Find the chain loads of a net through buffers and delay cells: the scan data pin of a
# flip-flop, the data pin of a lockup latch, or a scan output port. Each load comes with the
# cells passed on the way.
proc scan_loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    set frontier [list [list $net {}]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier item]
        lassign $item net cells
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $cells]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [$inst findITerm GATE_N] ne "NULL")} {
                lappend found [list element $inst $cells]
            } elseif {$pin eq "A" && [scan_path_cell $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend frontier [list [[$inst findITerm X] getNet] [concat $cells [list $inst]]]
            }
        }
    }
    return $found
}

# Trace every chain from its scan input to its scan output. A chain is a dictionary of its
# ports, port buffers, elements, and the cells on the way into each element.
proc trace_scan_chains {block} {
    set inputs {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend inputs [list $index $bterm]
        }
    }
    set chains {}
    foreach input [lsort -integer -index 0 $inputs] {
        lassign $input index bterm
        set loads [scan_loads [$bterm getNet]]
        set elements {}
        set paths {}
        set seen {}
        while {1} {
            if {[llength $loads] != 1} {
                error "chain $index forks or breaks after [llength $elements] elements, with [llength $loads] loads"
            }
            lassign [lindex $loads 0] kind object cells
            if {$kind eq "port"} break
            if {[dict exists $seen $object]} {
                error "chain $index loops at [$object getName]"
            }
            dict set seen $object 1
            lappend elements $object
            lappend paths $cells
            set loads [scan_loads [[$object findITerm Q] getNet]]
        }
        if {![llength $elements] || ![llength [lindex $paths 0]] || ![llength $cells]} {
            error "chain $index has no element or no port buffer"
        }
        lappend chains [dict create index $index output [$object getName] elements $elements paths $paths \
            input_buffer [lindex $paths 0 0] output_buffer [lindex $cells end]]
    }

    # check that every scan flip-flop is on exactly one chain
    set chained {}
    foreach chain $chains {
        foreach element [dict get $chain elements] {
            if {[dict exists $chained $element]} {
                error "[$element getName] is on two chains"
            }
            dict set chained $element 1
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained $inst]} {
            error "[$inst getName] is on no chain"
        }
    }
    return $chains
}

# Find the clock gate above a net of the tree, or nothing at the clock port
proc gate_above {net} {
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            return $inst
        }
        if {[$inst findITerm A] eq "NULL"} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Find the leaf buffer of an element's clock pin and its local gate, the nearest gate above that
# clocks no other gate. Registers under the root gate alone, or under no gate, have no local gate.
proc clock_branch {inst parents} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm GATE_N]
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return [list "" ""]
    }
    set gate [gate_above $net]
    if {[dict exists $parents $gate]} {
        set gate ""
    }
    return [list [[$net getFirstOutput] getInst] $gate]
}

proc scan_location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Count a chain's wire between consecutive elements, and its consecutive flip-flops that share a
# leaf, share only a local gate, or neither. Pairs around a lockup latch count as neither.
proc chain_figures {elements places} {
    set wire 0.0
    set counts {leaf 0 gate 0 neither 0}
    set previous ""
    foreach element $elements {
        if {$previous ne ""} {
            lassign [scan_location $previous] x0 y0
            lassign [scan_location $element] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
            lassign [dict get $places $previous] leaf0 gate0
            lassign [dict get $places $element] leaf1 gate1
            if {[$previous findITerm CLK] eq "NULL" || [$element findITerm CLK] eq "NULL"} {
                dict incr counts neither
            } elseif {$leaf0 ne "" && $leaf0 eq $leaf1} {
                dict incr counts leaf
            } elseif {$gate0 ne "" && $gate0 eq $gate1} {
                dict incr counts gate
            } else {
                dict incr counts neither
            }
        }
        set previous $element
    }
    return [list $wire {*}[dict values $counts]]
}

# Order items {key x y} by a nearest-neighbour walk from a point, with the given keys first and
# last. Returns the keys.
proc nearest_walk {items x y {first ""} {last ""}} {
    set order {}
    set pending {}
    set final ""
    foreach item $items {
        set key [lindex $item 0]
        if {$key eq $first} {
            lappend order $key
            lassign $item - x y
        } elseif {$key eq $last && $last ne $first} {
            set final $key
        } else {
            lappend pending $item
        }
    }
    while {[llength $pending]} {
        set best 0
        set nearest 1e30
        set index 0
        foreach item $pending {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $index
            }
            incr index
        }
        lassign [lindex $pending $best] key x y
        lappend order $key
        set pending [lreplace $pending $best $best]
    }
    if {$final ne ""} {
        lappend order $final
    }
    return $order
}

proc centroid_item {key units} {
    set x 0.0
    set y 0.0
    foreach unit $units {
        set x [expr {$x + [lindex $unit 1] / [llength $units]}]
        set y [expr {$y + [lindex $unit 2] / [llength $units]}]
    }
    return [list $key $x $y]
}

# First and last unit of a block of units nested to the given depth, as points
proc block_ends {block depth} {
    set first [lindex $block {*}[lrepeat $depth 0]]
    set last [lindex $block {*}[lrepeat $depth end]]
    return [list [lrange $first 1 2] [lrange $last 1 2]]
}

proc flip_block {block depth} {
    if {$depth == 0} {
        return $block
    }
    return [lmap part [lreverse $block] {flip_block $part [expr {$depth - 1}]}]
}

proc point_distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Shorten a walk over blocks between two fixed points by reversing runs of blocks, each block
# walked backwards too, while that saves wire (2-opt). A block's own order is kept otherwise.
proc untangle {blocks depth before after} {
    set count [llength $blocks]
    set starts [list $before]
    set ends [list $before]
    foreach block $blocks {
        lassign [block_ends $block $depth] start end
        lappend starts $start
        lappend ends $end
    }
    lappend starts $after
    lappend ends $after
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set first 1} {$first < $count} {incr first} {
            for {set last [expr {$first + 1}]} {$last <= $count} {incr last} {
                set saving [expr {[point_distance [lindex $ends $first-1] [lindex $starts $first]]
                    + [point_distance [lindex $ends $last] [lindex $starts $last+1]]
                    - [point_distance [lindex $ends $first-1] [lindex $ends $last]]
                    - [point_distance [lindex $starts $first] [lindex $starts $last+1]]}]
                if {$saving <= 0.01} continue
                set run [lmap block [lreverse [lrange $blocks $first-1 $last-1]] {flip_block $block $depth}]
                set blocks [lreplace $blocks $first-1 $last-1 {*}$run]
                set run_starts [lreverse [lrange $ends $first $last]]
                set run_ends [lreverse [lrange $starts $first $last]]
                set starts [lreplace $starts $first $last {*}$run_starts]
                set ends [lreplace $ends $first $last {*}$run_ends]
                set improved 1
            }
        }
        if {!$improved} break
    }
    return $blocks
}

# Order the scan units {elements x y leaf gate} of one part of a chain by its clock tree, keeping
# the part's first and last units in place. The local gates are walked one at a time, each
# gate's leaves together, and each leaf's units together, first by a nearest-neighbour walk
# from the first unit and then shortened by 2-opt at each level.
proc order_by_tree {units} {
    if {[llength $units] < 3} {
        return $units
    }
    set head [lindex $units 0]
    set tail [lindex $units end]
    set groups {}
    foreach unit [lrange $units 1 end-1] {
        lassign $unit elements x y leaf gate
        dict set groups [expr {$gate eq "" ? $leaf : $gate}] $leaf [lindex $elements 0] $unit
    }
    set group_items {}
    dict for {group leaves} $groups {
        set members {}
        dict for {leaf leaf_units} $leaves {
            lappend members {*}[dict values $leaf_units]
        }
        lappend group_items [centroid_item $group $members]
    }
    set head_group [expr {[lindex $head 4] eq "" ? [lindex $head 3] : [lindex $head 4]}]
    set tail_group [expr {[lindex $tail 4] eq "" ? [lindex $tail 3] : [lindex $tail 4]}]

    # walk gates, leaves, units
    lassign [lrange $head 1 2] x y
    set walk {}
    foreach group [nearest_walk $group_items $x $y $head_group $tail_group] {
        set leaves [dict get $groups $group]
        set leaf_items {}
        dict for {leaf members} $leaves {
            lappend leaf_items [centroid_item $leaf [dict values $members]]
        }
        set gate_block {}
        foreach leaf [nearest_walk $leaf_items $x $y [lindex $head 3] [lindex $tail 3]] {
            set members [dict get $leaves $leaf]
            set unit_items [lmap {key unit} $members {list $key {*}[lrange $unit 1 2]}]
            set leaf_block {}
            foreach key [nearest_walk $unit_items $x $y] {
                lappend leaf_block [dict get $members $key]
                lassign [lrange [dict get $members $key] 1 2] x y
            }
            lappend gate_block $leaf_block
        }
        lappend walk $gate_block
    }

    # shorten each level
    set before [lrange $head 1 2]
    set after [lrange $tail 1 2]
    set walk [untangle $walk 2 $before $after]
    for {set index 0} {$index < [llength $walk]} {incr index} {
        set previous [expr {$index ? [lindex [block_ends [lindex $walk $index-1] 2] 1] : $before}]
        set next [expr {$index < [llength $walk] - 1 ? [lindex [block_ends [lindex $walk $index+1] 2] 0] : $after}]
        set leaves [untangle [lindex $walk $index] 1 $previous $next]
        for {set position 0} {$position < [llength $leaves]} {incr position} {
            set start [expr {$position ? [lindex [block_ends [lindex $leaves $position-1] 1] 1] : $previous}]
            set end [expr {$position < [llength $leaves] - 1 ? [lindex [block_ends [lindex $leaves $position+1] 1] 0] : $next}]
            lset leaves $position [untangle [lindex $leaves $position] 0 $start $end]
        }
        lset walk $index $leaves
    }
    return [concat [list $head] [concat {*}[concat {*}$walk]] [list $tail]]
}

# Split a chain's elements into its parts, with each lockup latch a part of its own
proc chain_parts {elements} {
    set parts {}
    set part {}
    foreach element $elements {
        if {[$element findITerm CLK] eq "NULL"} {
            lappend parts $part [list $element]
            set part {}
        } else {
            lappend part $element
        }
    }
    lappend parts $part
    return $parts
}

# Re-order the flip-flops of every scan chain by the clock tree, so that consecutive flip-flops
# share a leaf buffer where they can and the shift paths need less hold repair. Each part of a
# chain between lockup latches keeps its flip-flops and its first and last element, and each
# synchronizer keeps its two stages together. The scan wire gets longer, because the registers
# of one leaf lie up to the clustering diameter apart.
proc order_chains_by_tree {block} {
    set start [clock milliseconds]

    # find parent gates
    set parents {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm GCLK] eq "NULL"} continue
        set parent [gate_above [[$inst findITerm CLK] getNet]]
        if {$parent ne ""} {
            dict set parents $parent 1
        }
    }

    # trace chains
    set chains [trace_scan_chains $block]
    set places {}
    set flops 0
    foreach chain $chains {
        foreach element [dict get $chain elements] {
            dict set places $element [clock_branch $element $parents]
            incr flops [expr {[$element findITerm CLK] ne "NULL"}]
        }
    }
    puts "scan_order: [llength $chains] chains traced, $flops flip-flops, [llength [dict keys $parents]] gates above others"

    # order chain parts
    set orders {}
    foreach chain $chains {
        set elements [dict get $chain elements]
        set order {}
        set units {}
        for {set index 0} {$index < [llength $elements]} {incr index} {
            set element [lindex $elements $index]
            if {[$element findITerm CLK] eq "NULL"} {
                if {[llength $units]} {
                    lappend order {*}[concat {*}[lmap unit [order_by_tree $units] {lindex $unit 0}]]
                }
                lappend order $element
                set units {}
                continue
            }
            set members [list $element]
            if {[string match *sync_stage1* [$element getName]]} {
                set second [lindex $elements [incr index]]
                if {$second eq "" || [[$second findITerm D] getNet] ne [[$element findITerm Q] getNet]} {
                    error "[$element getName] is not followed by its second stage in chain [dict get $chain index]"
                }
                lappend members $second
            }
            lappend units [list $members {*}[scan_location $element] {*}[dict get $places $element]]
        }
        if {[llength $units]} {
            lappend order {*}[concat {*}[lmap unit [order_by_tree $units] {lindex $unit 0}]]
        }
        lappend orders $order
    }

    # reconnect scan data pins
    set moved 0
    set cells {}
    foreach chain $chains order $orders {
        set elements [dict get $chain elements]
        foreach path [dict get $chain paths] {
            lappend cells {*}$path
        }
        for {set index 1} {$index < [llength $order]} {incr index} {
            set element [lindex $order $index]
            set previous [lindex $order $index-1]
            if {[lindex $elements [lsearch -exact $elements $element]-1] eq $previous} continue
            set pin [$element findITerm [expr {[$element findITerm CLK] eq "NULL" ? "D" : "SCD"}]]
            $pin disconnect
            $pin connect [[$previous findITerm Q] getNet]
            incr moved
        }
    }

    # Remove the buffers and delay cells that fed a moved pin and now drive nothing. Hold repair
    # adds its own for the new order.
    set cells [lsort -unique $cells]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $cells {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
                lappend kept $inst
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set changed 1
        }
        set cells $kept
    }
    puts "scan_order: $moved scan data pins reconnected, $removed buffers and delay cells left driving nothing removed"

    # report chains
    set after [trace_scan_chains $block]
    foreach chain $chains new $after order $orders {
        lassign [chain_figures [dict get $chain elements] $places] wire leaf gate neither
        lassign [chain_figures [dict get $new elements] $places] new_wire new_leaf new_gate new_neither
        set flops 0
        foreach element $order {
            incr flops [expr {[$element findITerm CLK] ne "NULL"}]
        }
        puts [format "scan_order: chain %d, %d flip-flops, wire %.0f -> %.0f um, pairs on one leaf %d -> %d,\
            under one gate %d -> %d, neither %d -> %d" [dict get $chain index] $flops \
            $wire $new_wire $leaf $new_leaf $gate $new_gate $neither $new_neither]
    }

    # check chains
    if {[llength $after] != [llength $chains]} {
        error "[llength $after] chains traced after the re-order, [llength $chains] before"
    }
    foreach chain $chains new $after order $orders {
        set index [dict get $chain index]
        set traced [dict get $new elements]
        if {$traced ne $order} {
            error "chain $index traces to [llength $traced] elements after the re-order, not the [llength $order] ordered"
        }
        foreach key {index output input_buffer output_buffer} {
            if {[dict get $new $key] ne [dict get $chain $key]} {
                error "chain $index has another $key after the re-order"
            }
        }
        foreach part [chain_parts [dict get $chain elements]] new_part [chain_parts $traced] {
            if {[lsort $part] ne [lsort $new_part] || [lindex $part 0] ne [lindex $new_part 0]
                    || [lindex $part end] ne [lindex $new_part end]} {
                error "chain $index has other elements or ends around its lockup latches after the re-order"
            }
        }
        foreach element $traced next [lrange $traced 1 end] {
            if {[string match *sync_stage1* [$element getName]]
                    && ($next eq "" || [[$next findITerm D] getNet] ne [[$element findITerm Q] getNet])} {
                error "[$element getName] is parted from its second stage after the re-order"
            }
        }
    }
    puts [format "scan_order: %d chains checked, %.1f s" [llength $after] [expr {([clock milliseconds] - $start) / 1000.0}]]
}
