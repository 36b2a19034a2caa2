# Deveron-TDI ECO round

# The round runs three times: stage eco1 on the final stage's database, eco2 on eco1's and eco on
# eco2's, each timed on the extraction of the database that it opens. The reroute of the first
# round's touched nets moved the worst path by up to 0.28 ns, and left the rebuild of the frozen
# RTL at -0.050 ns on one endpoint, which only a round that times the rerouted nets can see. In run
# R8 the second round's reroute left hold at -0.022 ns on bank data inputs.

source flow/session.tcl
source flow/repair.tcl
source flow/diodes.tcl
open_stage $::env(ECO_FROM) 1
set block [ord::get_db_block]
set report_dir $build_dir/$::env(ECO_STAGE)
file mkdir $report_dir

# Time on the extraction of the stage opened.
read_spef -corner slow $build_dir/$::env(ECO_FROM)/tdi_slow.spef
read_spef -corner fast $build_dir/$::env(ECO_FROM)/tdi_fast.spef
set before {}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        lappend before [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    }
}

# Slow-corner latency of a clock pin in ns, midway between its early and late arrival, as the
# tree stage and the insertion-delay check take it
proc latency {pin} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get [lindex $arrivals 1] slow]]
}

# A database with no setup or hold miss at either corner, no slew or capacitance over its limit
# and no clock pin over ECO_CLOCK_SLEW passes through the round unchanged. A round that moves bank
# pins onto new nets gives them their diodes itself.
set slow_clock_pins 0
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
        incr slow_clock_pins
    }
}
unset_case_analysis [get_ports {test_mode scan_en}]
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts [format "eco: on %s setup %.3f ns, hold %.3f ns (slow), setup %.3f ns, hold %.3f ns (fast), shift-mode hold %.3f ns, %d slow clock pins, %d slew and %d capacitance violations" \
    $::env(ECO_FROM) {*}$before $shift_hold $slow_clock_pins [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
lassign [bank_diode_summary] bank_pins bare_bank_pins farthest_diode
puts "eco: $bare_bank_pins of $bank_pins bank pins without a diode within $::env(MACRO_DIODE_RANGE) um"
if {[tcl::mathfunc::min {*}$before $shift_hold] >= 0 && $slow_clock_pins == 0
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    save_stage $::env(ECO_STAGE)
    write_def $report_dir/tdi.def
    foreach corner {slow fast} {
        file copy -force $build_dir/$::env(ECO_FROM)/tdi_$corner.spef $report_dir/tdi_$corner.spef
    }
    foreach name {setup_slow.txt hold_fast.txt setup_endpoints.txt electrical.txt} {
        file copy -force $build_dir/$::env(ECO_FROM)/$name $report_dir/$name
    }
    set report [open $report_dir/report.txt w]
    puts $report "nothing to repair on $::env(ECO_FROM): the database passes unchanged"
    puts $report [format "bank pins %d, %d without a diode within %s um, nearest diode at most %.1f um away" \
        $bank_pins $bare_bank_pins $::env(MACRO_DIODE_RANGE) $farthest_diode]
    foreach corner {slow fast} {
        foreach check {setup hold} {
            puts $report [format "%-5s %-5s WNS %8.3f ns" $corner $check [lindex $before 0]]
            set before [lrange $before 1 end]
        }
    }
    close $report
    exit
}

# Note every cell's master and place. The cells stay movable, because the placer could not
# fit the resized cells between locked neighbours (DPL-0036).
set original {}
foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Mean location of pins, each at its cell's origin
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

# Resize the drive-1 driver of every data net over its capacitance limit, or the driver of a net
# with a pin over its slew limit or over ECO_MAX_SLEW, to the next stronger cell of its function,
# for up to three rounds, and return how many cells
# changed. A driver with no stronger size gets a buffer halfway to its loads instead.
proc upsize_electrical {} {
    set changed 0
    for {set round 1} {$round <= 3} {incr round} {
        set drivers {}
        set pins {}
        set listed 0
        with_output_to_variable report {
            report_check_types -max_capacitance -violators
        }
        foreach line [split $report "\n"] {
            if {[string match "*(VIOLATED)" $line]} {
                incr listed
                set pin [get_pins [lindex $line 0]]
                if {![sta::is_clock $pin] && [string match *_1 [get_property [get_cells -of_objects $pin] ref_name]]} {
                    lappend pins $pin
                }
            }
        }
        if {[sta::max_capacitance_violation_count] && !$listed} {
            error "eco: capacitance violations, but none read from the report"
        }
        # Pins over the slew limit of their own cell: in run E one bank data input read 0.616 ns
        # against its 0.595 ns at sign-off, far under ECO_MAX_SLEW.
        set listed 0
        with_output_to_variable report {
            report_check_types -max_slew -violators
        }
        foreach line [split $report "\n"] {
            if {[string match "*(VIOLATED)" $line]} {
                incr listed
                set pin [get_pins [lindex $line 0]]
                if {![sta::is_clock $pin]} {
                    lappend pins $pin
                }
            }
        }
        if {[sta::max_slew_violation_count] && !$listed} {
            error "eco: slew violations, but none read from the report"
        }
        foreach pin [get_pins -hierarchical * -filter "direction==input"] {
            if {[get_property $pin slew_max] > $::env(ECO_MAX_SLEW)} {
                lappend pins $pin
            }
        }
        foreach pin $pins {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        if {![dict size $drivers]} break
        set round_changed 0
        foreach name [dict keys $drivers] {
            set cell [get_property [get_cells $name] ref_name]
            if {![regexp {^(sg13g2_.*)_([0-9]+)$} $cell -> function drive]} continue
            set stronger {}
            foreach lib_cell [get_lib_cells */${function}_*] {
                set candidate [get_name $lib_cell]
                if {[regexp "^${function}_(\\d+)\$" $candidate -> size] && $size > $drive
                        && $candidate ni $::env(DONT_USE_CELLS)} {
                    lappend stronger [list $size $candidate]
                }
            }
            if {[llength $stronger]} {
                replace_cell [get_cells $name] [lindex [lsort -integer -index 0 $stronger] 0 1]
            } else {
                # Split the net of a driver that has no stronger size with a buffer halfway
                # to its loads.
                set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction==output"] 0]
                set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
                lassign [centroid [list [sta::sta_to_db_pin $output]]] driver_x driver_y
                lassign [centroid [lmap pin $loads {sta::sta_to_db_pin $pin}]] load_x load_y
                insert_buffer -net [get_full_name [get_nets -of_objects $output]] -buffer_cell sg13g2_buf_4 \
                    -buffer_name eco_split -location [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
            }
            incr round_changed
        }
        puts "eco: round $round, [dict size $drivers] drivers over their limits, $round_changed resized or split"
        incr changed $round_changed
        if {!$round_changed} break
    }
    return $changed
}

# Output net of the clock buffer that shares a driver with the given net's driver, has room under
# the fanout limit and stands nearest to the given cell, or NULL
proc sibling_with_room {net cell} {
    set driver [[$net getFirstOutput] getInst]
    set upper [[$driver findITerm A] getNet]
    if {$upper eq "NULL"} {
        return NULL
    }
    lassign [$cell getLocation] x y
    set best NULL
    set nearest 1e12
    foreach iterm [$upper getITerms] {
        set sibling [$iterm getInst]
        if {![$iterm isInputSignal] || $sibling eq $driver || ![string match sg13g2_buf_* [[$sibling getMaster] getName]]} continue
        set output [[$sibling findITerm X] getNet]
        if {$output eq "NULL"} continue
        set loads 0
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        lassign [$sibling getLocation] sibling_x sibling_y
        set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
        if {$loads < $::env(CTS_CLUSTER_SIZE) && $distance < $nearest} {
            set best $output
            set nearest $distance
        }
    }
    return $best
}

# Buffer, beside its driver, each net on a path that misses setup whose driver has no stronger
# size and whose slew at a load is over ECO_SPLIT_SLEW, and return how many. In run R8 the last
# setup miss after two rounds (-0.171 ns) ended in a sg13g2_xnor2_1 that drove a 0.14 pF wire to
# a register 163 um away, with 1.74 ns of slew, which resizing cannot mend.
proc split_slow_nets {} {
    set nets {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {![regexp {^(sg13g2_.*)_([0-9]+)$} $cell -> function drive]} continue
            set stronger 0
            foreach lib_cell [get_lib_cells */${function}_*] {
                if {[regexp "^${function}_(\\d+)\$" [get_name $lib_cell] -> size] && $size > $drive
                        && [get_name $lib_cell] ni $::env(DONT_USE_CELLS)} {
                    set stronger 1
                }
            }
            if {$stronger} continue
            set net [get_nets -of_objects $pin]
            foreach load [get_pins -of_objects $net -filter "direction==input"] {
                if {[get_property $load slew_max] > $::env(ECO_SPLIT_SLEW)} {
                    dict set nets [get_full_name $net] $pin
                }
            }
        }
    }
    dict for {name pin} $nets {
        lassign [centroid [list [sta::sta_to_db_pin $pin]]] driver_x driver_y
        insert_buffer -net $name -buffer_cell sg13g2_buf_4 -buffer_name eco_split -location [list $driver_x $driver_y]
    }
    return [dict size $nets]
}

# Give the registers whose clock pin has a slew over ECO_CLOCK_SLEW at the slow corner a copy of
# their leaf buffer beside them, on the leaf's input net, so that they keep their number of stages.
# The input net must have room under the fanout limit. In the rebuild of the frozen RTL, one leaf
# copy drove u_weight.g_lane[2].addr_q[2] across the lane (1, 0) banks, 187 um from its other
# register, and its clock pin read 182 ps at the typical corner (0.254 ns at the slow one).
proc split_slow_clock_leaves {} {
    set block [ord::get_db_block]
    set slow_pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
            set iterm [sta::sta_to_db_pin $pin]
            dict lappend slow_pins [[$iterm getNet] getName] $iterm
        }
    }
    set copies 0
    dict for {name iterms} $slow_pins {
        set leaf [[[$block findNet $name] getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
        set input [[$leaf findITerm A] getNet]
        set loads 0
        foreach iterm [$input getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        if {$loads >= $::env(CTS_CLUSTER_SIZE)} {
            # Hang the copy on the net of the nearest sibling of the leaf's driver that has room,
            # which is as many stages from the root.
            set input [sibling_with_room $input [[lindex $iterms 0] getInst]]
            if {$input eq "NULL" && [[$leaf getMaster] getName] eq [lindex $::env(CTS_BUFFERS) 0]} {
                # First the stronger buffer for the leaf itself, which adds no stage.
                set cell [get_cells [string map {\\ {}} [$leaf getName]]]
                replace_cell $cell [lindex $::env(CTS_BUFFERS) end]
                sta::worst_slack_cmd max
                set slow 0
                foreach iterm $iterms {
                    if {[get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max] > $::env(ECO_CLOCK_SLEW)} {
                        set slow 1
                    }
                }
                if {!$slow} {
                    puts "eco: [$leaf getName] made [lindex $::env(CTS_BUFFERS) end] for [llength $iterms] slow clock pins"
                    incr copies
                    continue
                }
                replace_cell $cell [lindex $::env(CTS_BUFFERS) 0]
            }
            if {$input eq "NULL"} {
                # Buffer those registers beside them, one stage deeper. Made sg13g2_buf_16 instead,
                # the leaf of lane (1, 1) still gave its far registers 153.5 ps at the typical corner.
                set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
                lassign [[[lindex $iterms 0] getInst] getLocation] x y
                insert_buffer -load_pins $pins -buffer_cell [[$leaf getMaster] getName] -buffer_name eco_clock_stage \
                    -net_name eco_clock_stage_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                puts "eco: [llength $iterms] registers behind [$leaf getName] buffered beside them, since no net at its level has room for a copy"
                incr copies
                continue
            }
        }
        set copy [odb::dbInst_create $block [$leaf getMaster] eco_clock_leaf_$copies]
        set net [odb::dbNet_create $block eco_clock_leaf_${copies}_net]
        $net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $net
        $copy setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
        $copy setPlacementStatus PLACED
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        incr copies
    }
    return $copies
}

# Give each tree buffer on the way to a register whose slow-corner latency is over the given
# limit, up to three below its local gate, the next larger size of CTS_SINGLE_LOAD_BUFFER and
# CTS_BUFFERS, one at a time from the leaf up, keeping a swap only where the latest of those
# registers comes at least ECO_LATENCY_GAIN earlier on the extracted wires. The tree is balanced on
# placement estimates, and in run E its latest groups came 0.2 to 0.4 ns later once routed than
# estimated, on nets of 150 to 450 um below their gate (2.755 ns at the final stage against the
# limit of 2.7 ns). On the estimate the stronger buffer gained nothing, since it loads the stage
# above; on the extracted long wires it is judged here. Only the first round swaps, since each swap
# moves cells and sends their nets back to the router: 324 swaps on run E undid their own gain after
# the reroute. Delay cells keep their size.
proc trim_clock_latency {limit} {
    set block [ord::get_db_block]
    set sizes [list $::env(CTS_SINGLE_LOAD_BUFFER) {*}$::env(CTS_BUFFERS)]
    set late {}
    set latest 0.0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set time [latency $pin]
        set latest [expr {max($latest, $time)}]
        if {$time > $limit} {
            lappend late $pin
        }
    }
    # buffers above the late registers, nearest first, with the registers below each
    set below {}
    foreach pin $late {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set stages 0
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && $stages < 3} {
            set inst [[$net getFirstOutput] getInst]
            if {[$inst findITerm GCLK] ne "NULL" || [$inst findITerm A] eq "NULL"} break
            set size [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$size >= 0 && $size < [llength $sizes] - 1 && [string match clock_* [$inst getName]]} {
                dict lappend below [$inst getName] $pin
            }
            incr stages
            set net [[$inst findITerm A] getNet]
        }
    }
    set kept 0
    dict for {name pins} $below {
        set cell [get_cells [string map {\\ {}} $name]]
        set master [[[$block findInst $name] getMaster] getName]
        set before [tcl::mathfunc::max {*}[lmap pin $pins {latency $pin}]]
        replace_cell $cell [lindex $sizes [lsearch -exact $sizes $master]+1]
        set after [tcl::mathfunc::max {*}[lmap pin $pins {latency $pin}]]
        if {$after < $before - $::env(ECO_LATENCY_GAIN)} {
            incr kept
        } else {
            replace_cell $cell $master
        }
    }
    set after 0.0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set after [expr {max($after, [latency $pin])}]
    }
    puts [format "eco: %d registers over %.2f ns of latency, %d of %d buffers above them made one size larger, latest %.3f to %.3f ns" \
        [llength $late] $limit $kept [dict size $below] $latest $after]
    return $kept
}

# Take out the tree's delay cells above registers whose slow-corner latency is over the given
# limit, from the root down, where no register below a cell then comes earlier than the clock's
# earliest register, and return how many. The tree stage pads the early branches on placement
# estimates. In run R5 three such pads (sg13g2_buf_2, 0.12 to 0.20 ns each) stood above the latest
# register, 2.689 ns once routed, on a branch whose distribution wires were routed longer than
# estimated. A removed cell's loads join its input net, which is routed again, and the timer
# estimates that net until the next extraction.
proc remove_late_delay_cells {limit} {
    set block [ord::get_db_block]
    set times {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        dict set times [get_full_name $pin] [latency $pin]
    }
    set earliest [tcl::mathfunc::min {*}[dict values $times]]
    set latest [tcl::mathfunc::max {*}[dict values $times]]

    # delay cells above each register, with their depth below the clock port
    set below {}
    set depth_of {}
    dict for {name time} $times {
        set chain {}
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set inst [[$net getFirstOutput] getInst]
            set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
            if {$input eq "NULL"} break
            lappend chain [$inst getName]
            set net [$input getNet]
        }
        set depth [llength $chain]
        foreach cell $chain {
            incr depth -1
            if {[string match clock_delay* $cell]} {
                dict lappend below $cell $name
                dict set depth_of $cell $depth
            }
        }
    }

    # Decide from the root down, each cell's gain being its delay in place.
    set gain_of [dict map {name time} $times {expr {0.0}}]
    set removed {}
    foreach pair [lsort -integer -index 1 [lmap cell [dict keys $below] {list $cell [dict get $depth_of $cell]}]] {
        set cell [lindex $pair 0]
        set names [dict get $below $cell]
        set shifted [lmap name $names {expr {[dict get $times $name] - [dict get $gain_of $name]}}]
        set gain [expr {[latency [get_pins $cell/X]] - [latency [get_pins $cell/A]]}]
        if {[tcl::mathfunc::max {*}$shifted] <= $limit || [tcl::mathfunc::min {*}$shifted] - $gain < $earliest} continue
        foreach name $names {
            dict set gain_of $name [expr {[dict get $gain_of $name] + $gain}]
        }
        lappend removed $cell
    }

    # Join each cell's loads to its input net.
    foreach cell $removed {
        set inst [$block findInst $cell]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm X]]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        lappend ::rejoined_nets [$input getName]
    }
    set after [lmap name [dict keys $times] {expr {[dict get $times $name] - [dict get $gain_of $name]}}]
    puts [format "eco: %d of the tree's %d delay cells taken out, above registers over %.2f ns, latest %.3f to %.3f ns by their delays in place, earliest %.3f ns" \
        [llength $removed] [dict size $below] $limit $latest [tcl::mathfunc::max {*}$after] $earliest]
    if {[llength $removed]} {
        puts "eco: delay cells taken out: [join $removed {, }]"
    }
    return [llength $removed]
}

# Swap each delay cell on a path with less setup slack than the given margin for the next smaller
# one, down to sg13g2_buf_1,
# while the worst hold slack through its output keeps the given margin, and return how many swaps
# held. Hold repair sizes its cells on global-route estimates: in run B, a 0.84 ns cell set the last
# setup miss (u_regs.read_data[19], -0.037 ns) with 0.62 ns of hold slack to spare at its output.
proc trade_hold_cells {margin setup_margin} {
    set smaller {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
        sg13g2_dlygate4sd1_1 sg13g2_buf_1}
    set traded 0
    for {set round 1} {$round <= 3} {incr round} {
        set cells {}
        foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
                -endpoint_path_count 1] {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                if {[dict exists $smaller [get_property $cell ref_name]]} {
                    dict set cells [get_full_name $cell] 1
                }
            }
        }
        set round_traded 0
        foreach name [dict keys $cells] {
            set master [get_property [get_cells $name] ref_name]
            while {[dict exists $smaller $master]} {
                set setup [get_property [get_pins $name/X] slack_max]
                replace_cell [get_cells $name] [dict get $smaller $master]
                if {[get_property [get_pins $name/X] slack_min] < $margin
                        || [get_property [get_pins $name/X] slack_max] <= $setup} {
                    replace_cell [get_cells $name] $master
                    break
                }
                set master [dict get $smaller $master]
                incr round_traded
            }
        }
        puts "eco: round $round, [dict size $cells] delay cells on failing setup paths, $round_traded swaps for smaller cells"
        incr traded $round_traded
        if {!$round_traded} break
    }
    return $traded
}

# Repair by resizing, because a buffer that the repair adds has no parasitics until it is routed
# and extracted: a fanout buffer from repair_design came out on a 0.21 pF net and took setup from
# -0.446 to -0.683 ns. Only a net over its limits whose driver has no stronger size gets a buffer,
# halfway along it. Hold buffers stay, since they sit at their registers' pins.
# Hold keeps a margin of its own, since the timing is extracted here. Nothing here estimates
# parasitics from global routes, so the resizer opens no incremental route of its own inside
# this one.
# Take out the filler cells alone, since remove_fillers would take the decap cells too.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental
set ::rejoined_nets {}

# Split slow nets while every net is timed on its extraction. Called after the setup repair in
# run R8's third round, it found no such net, though the round opened on that 0.14 pF wire.
puts "eco: [split_slow_nets] slow nets on failing setup paths buffered beside their drivers"
remove_late_delay_cells $::env(ECO_LATENCY_LIMIT)
if {$::env(ECO_FROM) eq "final"} {
    trim_clock_latency $::env(ECO_LATENCY_LIMIT)
}
unset_case_analysis [get_ports {test_mode scan_en}]
puts "eco: [split_slow_clock_leaves] leaf buffer copies beside registers with slow clock pins"

# Hold the outputs of drive-1 cells, whose limit is 0.3 pF, to ECO_MAX_CAPACITANCE while resizing,
# because the routes of the touched nets change their load: one flip-flop output read 300.2 fF
# against 300 in sign-off after the round. The limit is set on the whole design, and the resizing
# takes only drive-1 cells from it, since a drive-2 cell has twice the limit.
set_max_capacitance $::env(ECO_MAX_CAPACITANCE) [current_design]
puts "eco: [upsize_electrical] cells resized for slew and capacitance"
# Aim setup at ECO_SETUP_MARGIN before the touched nets are routed again, because their new routes
# moved the worst path of the rebuild from +0.014 to -0.261 ns.
puts "eco: [trade_hold_cells $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)] delay cells made smaller on tight setup paths"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_utilization 85 -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning
puts "eco: [upsize_electrical] cells resized for slew and capacitance after the setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization 85

# Mend the hold misses that the resizer leaves, with delay cells sized to each miss.
mend_hold eco none
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Give the bank pins that the repairs moved onto new nets their diodes again.
puts "eco: [add_bank_diodes] diodes at the banks"
detailed_placement

# Drop the wires of every net that touches a new, resized or moved cell, so that the routers
# take them again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name]} {
        lassign [dict get $original $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $::rejoined_nets {
    dict set touched $name [$block findNet $name]
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again"

# route the touched nets
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
set route_options [list -output_drc $report_dir/route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Rerouted long nets can break the antenna rule again.
# One iteration with diodes alone, as the router's warning GRT-0121 asks once the routes are
# detailed.
set round 0
while {[check_antennas -report_file $report_dir/antennas_$round.txt] && $round < 3} {
    incr round
    repair_antennas sg13g2_antennanp -iterations 1 -diode_only
    detailed_route {*}$route_options
}
set violations [drt::detailed_route_num_drvs]
set antennas [ant::antenna_violation_count]

# fill and connect
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Rename every net that shares its name with a cell. insert_buffer numbers a new cell and its net
# from one counter, and a netlist with a wire and a cell of one name (shift_hold21448) stops every
# Verilog reader.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "eco: $renamed nets renamed apart from their cells"

# Write the database and the DEF before extraction, which drops the router's patches.
save_stage $::env(ECO_STAGE)
write_def $report_dir/tdi.def

# Extract as the final stage does, with the capacitance spread for each corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $report_dir/tdi_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $report_dir/tdi_fast.spef
file delete tdi.totCap
read_spef -corner slow $report_dir/tdi_slow.spef
read_spef -corner fast $report_dir/tdi_fast.spef

# timing at both corners, in functional mode
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $report_dir/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 > $report_dir/hold_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $report_dir/setup_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

# report
set report [open $report_dir/report.txt w]
puts $report "nets routed again [dict size $touched]"
puts $report "router violations $violations"
puts $report "antenna violations $antennas after $round repair rounds"
puts $report [format "bank pins %d, %d without a diode within %s um, nearest diode at most %.1f um away" \
    {*}[lrange [bank_diode_summary] 0 1] $::env(MACRO_DIODE_RANGE) [lindex [bank_diode_summary] 2]]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        puts $report [format "%-5s %-5s WNS %8.3f ns before, %8.3f ns after" $corner $check [lindex $before 0] $worst]
        set before [lrange $before 1 end]
    }
}
close $report
