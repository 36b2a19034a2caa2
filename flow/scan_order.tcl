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
    # The spare groups' flip-flops stay off the chains.
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained $inst] && ![string match spare_* [$inst getName]]} {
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

# Count a chain's wire between consecutive elements, its longest link, and its consecutive
# flip-flops that share a leaf, share only a local gate, or neither. Pairs around a lockup latch
# count as neither.
proc chain_figures {elements places} {
    set wire 0.0
    set longest 0.0
    set counts {leaf 0 gate 0 neither 0}
    set previous ""
    foreach element $elements {
        if {$previous ne ""} {
            lassign [scan_location $previous] x0 y0
            lassign [scan_location $element] x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set wire [expr {$wire + $length}]
            set longest [expr {max($longest, $length)}]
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
    return [list $wire $longest {*}[dict values $counts]]
}

# Cost of the link from one unit of a part to the next: its length in um, plus the penalty when
# the two share no local gate, or an eighth of it when they share a gate but not a leaf. Pairs on
# two leaves of one gate came short of the shift hold margin about once in twenty, and pairs on
# two gates about once in two.
proc link_cost {name from to} {
    upvar 1 $name part
    return [expr {abs($part(exit_x,$from) - $part(x,$to)) + abs($part(exit_y,$from) - $part(y,$to))
        + ($part(leaf,$from) == $part(leaf,$to) ? 0.0
            : ($part(group,$from) == $part(group,$to) ? $part(penalty) / 8.0 : $part(penalty)))}]
}

# Tell whether a link may be made: no longer than the limit, or a link of the stitched order
proc link_allowed {name from to} {
    upvar 1 $name part
    return [expr {$to == $from + 1 || ($to == $from - 1 && $part(single,$from) && $part(single,$to))
        || abs($part(exit_x,$from) - $part(x,$to)) + abs($part(exit_y,$from) - $part(y,$to)) <= $part(limit)}]
}

proc run_units {name first last} {
    upvar 1 $name part
    set units [list $first]
    for {set unit $first} {$unit != $last} {lappend units $unit} {
        set unit $part(next,$unit)
    }
    return $units
}

proc link_units {name before units after} {
    upvar 1 $name part
    foreach unit [concat $units [list $after]] {
        set part(next,$before) $unit
        set part(prev,$unit) $before
        set before $unit
    }
}

# Move the run of one to three units from a start beside a unit of its own gate or leaf,
# reversed if that is cheaper, when that lowers the cost. Returns the units whose links changed.
proc move_run {name start} {
    upvar 1 $name part
    set end $start
    set reversible $part(single,$start)
    for {set size 1} {$size <= 3} {incr size} {
        if {$size > 1} {
            set end $part(next,$end)
            if {$end == $part(last)} break
            set reversible [expr {$reversible && $part(single,$end)}]
        }
        set before $part(prev,$start)
        set after $part(next,$end)
        if {![link_allowed part $before $after]} continue
        set saving [expr {[link_cost part $before $start] + [link_cost part $end $after]
            - [link_cost part $before $after]}]
        if {$saving <= 0.01} continue
        set run [run_units part $start $end]
        set best 0.01
        set choice {}
        foreach host [concat $part(nearby,$start) $part(nearby,$end)] {
            if {$host in $run} continue
            foreach {left right} [list $part(prev,$host) $host $host $part(next,$host)] {
                if {$left in $run || $right in $run} continue
                set base [link_cost part $left $right]
                foreach {head tail} [list $start $end $end $start] {
                    if {$head != $start && ($size == 1 || !$reversible)} continue
                    set gain [expr {$saving + $base - [link_cost part $left $head] - [link_cost part $tail $right]}]
                    if {$gain > $best && [link_allowed part $left $head] && [link_allowed part $tail $right]} {
                        set best $gain
                        set choice [list $left $right $head]
                    }
                }
            }
        }
        if {![llength $choice]} continue
        lassign $choice left right head
        link_units part $before {} $after
        if {$head != $start} {
            set run [lreverse $run]
        }
        link_units part $left $run $right
        return [concat $run [list $before $after $left $right]]
    }
    return {}
}

# Reverse the run of two to 30 units from a start when that lowers the cost. Returns the units
# whose links changed.
proc reverse_run {name start} {
    upvar 1 $name part
    if {!$part(single,$start)} {
        return {}
    }
    set before $part(prev,$start)
    set end $start
    for {set size 2} {$size <= 30} {incr size} {
        set end $part(next,$end)
        if {$end == $part(last) || !$part(single,$end)} break
        set after $part(next,$end)
        set gain [expr {[link_cost part $before $start] + [link_cost part $end $after]
            - [link_cost part $before $end] - [link_cost part $start $after]}]
        if {$gain > 0.01 && [link_allowed part $before $end] && [link_allowed part $start $after]} {
            link_units part $before [lreverse [run_units part $start $end]] $after
            return [list $before $start $end $after]
        }
    }
    return {}
}

# Shorten the stitched order of one part of a chain by its clock tree, keeping the part's first
# and last unit in place. Runs of units move beside one of the eight nearest units of their own
# gate or leaf, or are reversed, while that lowers the cost of the part's links. A synchronizer
# unit keeps its stages in order, so a run that holds one is never reversed. A unit without a
# local gate is grouped by its leaf. A unit that gained nothing is passed over until a link
# beside it changes.
proc order_part {units penalty limit} {
    set count [llength $units]
    if {$count < 4} {
        return $units
    }
    set last [expr {$count - 1}]
    array set part [list penalty $penalty limit $limit last $last]

    # number leaves and groups
    set names {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $units $index] elements part(x,$index) part(y,$index) leaf gate
        lassign [scan_location [lindex $elements end]] part(exit_x,$index) part(exit_y,$index)
        set part(single,$index) [expr {[llength $elements] == 1}]
        foreach key {leaf group} name [list $leaf [expr {$gate eq "" ? $leaf : $gate}]] {
            if {$name eq ""} {
                set part($key,$index) [expr {-1 - $index}]
                continue
            }
            if {![dict exists $names $name]} {
                dict set names $name [dict size $names]
            }
            set part($key,$index) [dict get $names $name]
        }
        set part(next,$index) [expr {$index + 1}]
        set part(prev,$index) [expr {$index - 1}]
        set part(nearby,$index) {}
    }

    # find nearest units of each group
    set groups {}
    for {set index 1} {$index < $last} {incr index} {
        dict lappend groups $part(group,$index) [list $index $part(x,$index)]
    }
    dict for {group members} $groups {
        set members [lmap item [lsort -real -index 1 $members] {lindex $item 0}]
        set size [llength $members]
        for {set i 0} {$i < $size} {incr i} {
            set first [lindex $members $i]
            for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
                set second [lindex $members $j]
                set dx [expr {$part(x,$second) - $part(x,$first)}]
                if {$dx > $limit} break
                set distance [expr {$dx + abs($part(y,$second) - $part(y,$first))}]
                if {$distance <= $limit} {
                    lappend nearby($first) [list $second $distance]
                    lappend nearby($second) [list $first $distance]
                }
            }
        }
    }
    foreach index [array names nearby] {
        set part(nearby,$index) [lmap item [lrange [lsort -real -index 1 $nearby($index)] 0 7] {lindex $item 0}]
    }

    # improve until no unit gains
    set changed 1
    while {$changed} {
        set changed 0
        for {set unit $part(next,0)} {$unit != $last} {set unit $following} {
            set following $part(next,$unit)
            if {[info exists idle($unit)]} continue
            set woken [move_run part $unit]
            if {![llength $woken]} {
                set woken [reverse_run part $unit]
            }
            if {![llength $woken]} {
                set idle($unit) 1
                continue
            }
            foreach other $woken {
                unset -nocomplain idle($other)
            }
            set changed 1
        }
    }

    set order {}
    for {set unit 0} {$unit != $last} {set unit $part(next,$unit)} {
        lappend order [lindex $units $unit]
    }
    lappend order [lindex $units $last]
    return $order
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
# share a leaf buffer or at least a local gate where they can and the shift paths need less hold
# repair, while the scan wire stays near the stitched order. Each part of a chain between lockup
# latches keeps its flip-flops and its first and last element, and each synchronizer keeps its
# two stages together. The penalty is the wire in um that one pair of flip-flops on two local
# gates may cost, and no new link is longer than the limit.
#
# On the tree with 400 um leaves, a penalty of 100 um made the scan wire 1.26 times the stitched
# length and left 941 scan data pins under the route stage's 0.15 ns shift-hold margin, against
# 2,067 in the stitched order. Walking that tree leaf by leaf had made the wire 2.5 times longer,
# with 608 links over 150 um, and one flip-flop's Q net missed setup by 0.6 ns on its scan wire.
proc order_chains_by_tree {block {penalty 100} {limit 150}} {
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
                    lappend order {*}[concat {*}[lmap unit [order_part $units $penalty $limit] {lindex $unit 0}]]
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
            lappend order {*}[concat {*}[lmap unit [order_part $units $penalty $limit] {lindex $unit 0}]]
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
        lassign [chain_figures [dict get $chain elements] $places] wire longest leaf gate neither
        lassign [chain_figures [dict get $new elements] $places] new_wire new_longest new_leaf new_gate new_neither
        set flops 0
        foreach element $order {
            incr flops [expr {[$element findITerm CLK] ne "NULL"}]
        }
        puts [format "scan_order: chain %d, %d flip-flops, wire %.0f -> %.0f um, longest link %.0f -> %.0f um,\
            pairs on one leaf %d -> %d, under one gate %d -> %d, neither %d -> %d" [dict get $chain index] $flops \
            $wire $new_wire $longest $new_longest $leaf $new_leaf $gate $new_gate $neither $new_neither]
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
        set stitched {}
        foreach element [dict get $chain elements] next [lrange [dict get $chain elements] 1 end] {
            dict set stitched [list $element $next] 1
            dict set stitched [list $next $element] 1
        }
        foreach element $traced next [lrange $traced 1 end] {
            if {$next eq "" || [dict exists $stitched [list $element $next]]} continue
            lassign [scan_location $element] x0 y0
            lassign [scan_location $next] x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) > $limit} {
                error "chain $index links [$element getName] to [$next getName] over more than $limit um after the re-order"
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
