# Deveron-TDI hold and clock tree repairs

# Open and close an incremental route around cells added by hand, legalize them, and estimate
# the parasitics again. insert_buffer needs the placer's rows, which detailed_placement sets up.
# Cells go in under placement estimates, because each insertion under global-route estimates
# routed the new nets at once, and 1,539 of them stopped the stage with GRT-0232.
proc open_repair_route {parasitics} {
    detailed_placement
    if {$parasitics eq "global_routing"} {
        estimate_parasitics -placement
        global_route -start_incremental
    }
}

proc close_repair_route {parasitics} {
    detailed_placement
    if {$parasitics eq "global_routing"} {
        global_route -end_incremental -allow_congestion
    }
    if {$parasitics ne "none"} {
        estimate_parasitics -$parasitics
    }
}

# Delay cell for a hold shortfall in ns at the fast corner, the smallest that covers it. The
# limits sit below the cells' fast-corner delays, because a first global route with limits of
# 0.08 and 0.14 ns left 204 of 1,784 scan data pins short for a second round.
proc hold_delay_cell {shortfall} {
    foreach {cell delay} {sg13g2_dlygate4sd1_1 0.05 sg13g2_dlygate4sd2_1 0.10} {
        if {$shortfall <= $delay} {
            return $cell
        }
    }
    return sg13g2_dlygate4sd3_1
}

# Repair hold on the scan shift paths at the scan data pins alone, with one delay cell ahead of
# each pin, so that no functional path carries a delay cell for shift-mode hold. The resizer
# repairs a shift path at its driver, whose functional loads then share the delay. With global
# routing parasitics, each round routes its new nets in an incremental route of its own.
# Returns the cells added.
proc repair_shift_hold {stage margin parasitics} {
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    set added 0
    for {set round 1} {$round <= 3} {incr round} {
        set pins {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                -endpoint_path_count 1] {
            set pin [get_property $path_end endpoint]
            if {[get_property $pin lib_pin_name] eq "SCD"} {
                lappend pins [list $pin [expr {$margin - [get_property $path_end slack]}]]
            }
        }
        puts "$stage: [llength $pins] scan data pins under the hold margin, round $round"
        if {![llength $pins]} break
        open_repair_route $parasitics
        foreach entry $pins {
            lassign $entry pin shortfall
            insert_buffer -buffer_cell [hold_delay_cell $shortfall] -load_pins $pin \
                -buffer_name shift_hold -net_name shift_hold
            incr added
        }
        close_repair_route $parasitics
    }
    unset_case_analysis [get_ports {test_mode scan_en}]
    return $added
}

# Put a delay cell ahead of every hold miss that the resizer leaves (RSZ-0064), sized to the
# miss, for up to three rounds.
proc mend_hold {stage parasitics} {
    for {set round 1} {$round <= 3} {incr round} {
        set misses {}
        foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 \
                -endpoint_path_count 1] {
            dict set misses [get_full_name [get_property $path_end endpoint]] [expr {-[get_property $path_end slack]}]
        }
        puts "$stage: [dict size $misses] hold misses left after the resizer, round $round"
        if {![dict size $misses]} break
        open_repair_route $parasitics
        dict for {pin shortfall} $misses {
            insert_buffer -buffer_cell [hold_delay_cell $shortfall] -load_pins [get_pins $pin] \
                -buffer_name hold_mend -net_name hold_mend
        }
        close_repair_route $parasitics
    }
}

# Count the clock nets over the fanout limit, antenna diodes aside, and report the leaf buffers
# that stand farther than the given distance in um from one of their registers.
proc audit_clock_leaves {stage distance} {
    set block [ord::get_db_block]
    set over {}
    set far {}
    set farthest 0.0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate|slgcp)} [[[$driver getInst] getMaster] getName]]} continue
        if {![sta::is_clock [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set loads 0
        set reach 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
            incr loads
            if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm GCLK] ne "NULL"} continue
            lassign [[$iterm getInst] getLocation] x y
            set reach [expr {max($reach, [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]])}]
        }
        if {$loads > $::env(CTS_CLUSTER_SIZE)} {
            lappend over "[$net getName] ($loads)"
        }
        if {$reach > $distance} {
            lappend far [$net getName]
        }
        set farthest [expr {max($farthest, $reach)}]
    }
    puts [format "%s: %d clock nets over %d loads, %d leaf nets with a register over %.0f um from the buffer, farthest %.0f um" \
        $stage [llength $over] $::env(CTS_CLUSTER_SIZE) [llength $far] $distance $farthest]
    if {[llength $over]} {
        error "clock nets over the fanout limit: [join $over {, }]"
    }
    return [list [llength $far] $farthest]
}
