# Deveron-TDI global routing

source flow/session.tcl
source flow/repair.tcl
source flow/diodes.tcl
open_stage $::env(CTS_STAGE)
set block [ord::get_db_block]
set report_dir $build_dir/groute
file mkdir $report_dir

# Count the overflowing gcells that global_route marked in its congestion report.
proc congestion_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set markers [open $report]
    set count [regexp -all -line {^violation type} [read $markers]]
    close $markers
    return $count
}

# Take the non-default rule off the clock nets below the local clock gates, and keep it on the
# trunks. The doubled spacing of the word gates' long nets crowded Metal2 in the slot registers,
# where the detailed router was still near a hundred violations after fourteen passes.
set released 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set source [$net getFirstOutput]
    while {$source ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$source getInst] getMaster] getName]]} {
        set source [[[[$source getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$source ne "NULL" && [[$source getInst] findITerm GCLK] ne "NULL"
            && ![string match u_root_gate.* [[$source getInst] getName]]} {
        $net setNonDefaultRule NULL
        incr released
    }
}
puts "groute: non-default rule taken off $released clock nets"

# Put a diode beside every routed bank input and every gate that a bank output drives, ahead of
# the first route and the timing repairs.
puts "groute: [add_bank_diodes] diodes at the banks"
detailed_placement
check_placement -verbose

# Hold back part of Metal2 and Metal3 for pin access, which shortens detailed routing.
# Metal4 stays open, because every vertical crossing between the lane channels passes the
# gap between the bank columns, and a tighter Metal4 left overflow over the banks.
foreach {layer adjustment} $::env(GROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route with congestion allowed, so that an overflow is counted and mapped before the stage
# stops on it.
file delete $report_dir/congestion_first.rpt
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_first.rpt -allow_congestion -verbose
set first_overflow [congestion_markers $report_dir/congestion_first.rpt]
puts "groute: $first_overflow overflowing gcells after the first route"
if {$first_overflow > 0} {
    error "global routing leaves $first_overflow overflowing gcells, see $report_dir/congestion_first.rpt"
}

# Put diodes on nets over the antenna ratio, with a margin for the detailed router's detours,
# ahead of the timing repairs, so that they time the diodes and the rerouted nets. Repaired
# after them, the reroutes tripled the wire of some drain nets (57 to 192 fF) and took setup
# from -0.168 to -0.613 ns. With jumpers as well, the repair's own incremental route stopped
# the stage with GRT-0232 and no map, after 73 jumpers and 291 diodes. It now inserts diodes
# alone and allows congestion, so that it writes the congestion report when it leaves overflow,
# and the count below stops on it.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN) -diode_only -allow_congestion
check_placement -verbose
set first_overflow [congestion_markers $report_dir/congestion_first.rpt]
puts "groute: $first_overflow overflowing gcells after the antenna diodes"
if {$first_overflow > 0} {
    error "antenna repair leaves $first_overflow overflowing gcells, see $report_dir/congestion_first.rpt"
}

# Time against the built tree from here on, with the constraints read again so that the
# port budgets follow the tree's mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -global_routing
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "groute: before repair %-4s setup %7.3f ns, hold %7.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Leave the test controls free while repairing, so that shift paths get hold repair too.
unset_case_analysis [get_ports {test_mode scan_en}]

# Repair slew, capacitance and fanout with a margin, because the extracted wires of the first
# routed layout came out above these estimates.
repair_design -max_utilization 80 -slew_margin $::env(GROUTE_ELECTRICAL_MARGIN) \
    -cap_margin $::env(GROUTE_ELECTRICAL_MARGIN)

# repair setup
repair_setup groute 80 global_routing

# Repair slew and fanout again, because the setup repair removes buffers and leaves some long
# nets weakly driven.
repair_design -max_utilization 80 -slew_margin $::env(GROUTE_ELECTRICAL_MARGIN) \
    -cap_margin $::env(GROUTE_ELECTRICAL_MARGIN)

# Repair hold on the scan shift paths at their scan data pins first, so that the resizer below
# finds no shift path to repair at a shared driver. In the handed-off layout of the frozen RTL,
# 1,789 of the 2,416 endpoints under the margin after the clock tree were scan data pins.
puts "groute: [repair_shift_hold groute $::env(GROUTE_HOLD_MARGIN) global_routing] delay cells at scan data pins"

# Repair hold at both corners. The margin covers the change from route estimates to extracted
# parasitics at the fast corner and on the banks' inputs, which need about 1 ns of hold at the
# slow corner. A delay cell goes only where setup keeps GROUTE_HOLD_SETUP_MARGIN, because setup
# fell by 0.27 ns from here to extraction, and a 0.84 ns delay cell of this repair then set the
# last setup miss of the handed-off layout (u_regs.read_data[19], -0.037 ns).
repair_timing -hold -hold_margin $::env(GROUTE_HOLD_MARGIN) -setup_margin $::env(GROUTE_HOLD_SETUP_MARGIN) \
    -max_utilization 80

# Mend the hold misses that the resizer leaves, with delay cells sized to each miss.
mend_hold groute global_routing

# Legalize, and route the nets of the cells that moved. The resizer routes the nets that it
# touches in an incremental route of its own, so only the legalization goes inside one here. A
# repair inside a second incremental route counted each change twice and stopped with GRT-0229,
# an edge usage of 65,535 after it fell below zero. No repair follows the legalization, because
# the resizer then restored rejected moves from guides that miss the moved pins (GRT-0304) and
# stopped on a net with the route of one pin (RSZ-0074). A second full route in the same session
# made remove_buffers crash in the router.
# Give the bank pins that the repairs moved onto new nets their diodes again.
file delete $report_dir/congestion.rpt
global_route -start_incremental
puts "groute: [add_bank_diodes] diodes at the banks after repair"
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion.rpt
check_placement -verbose
set overflow [congestion_markers $report_dir/congestion.rpt]
puts "groute: $overflow overflowing gcells after repair"
if {$overflow > 0} {
    error "global routing leaves $overflow overflowing gcells after repair, see $report_dir/congestion.rpt"
}

# Count what antenna violations the repairs' reroutes left for the detailed router's rounds.
check_antennas -report_file $report_dir/antennas.txt
set antennas [ant::antenna_violation_count]

# Connect the supply pins of the cells that this stage added.
global_connect

save_stage groute

# timing at both corners, in functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $report_dir/setup_slow.txt
report_checks -path_delay max -scenes fast -group_path_count 5 > $report_dir/setup_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 20 > $report_dir/hold_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 > $report_dir/hold_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $report_dir/setup_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
report_wire_length -global_route -summary > $report_dir/wire_length.txt

set hold_buffers 0
set shift_cells 0
set hold_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_count
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $area}]
    } elseif {[string match shift_hold* [$inst getName]]} {
        incr shift_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
set report [open $report_dir/report.txt w]
puts $report "overflowing gcells $first_overflow after the first route and antenna diodes, $overflow after repair"
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
        puts $report [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $corner $check \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
puts $report "antenna violations $antennas"
puts $report [format "bank pins %d, %d without a diode within %s um, nearest diode at most %.1f um away" \
    {*}[lrange [bank_diode_summary] 0 1] $::env(MACRO_DIODE_RANGE) [lindex [bank_diode_summary] 2]]
puts $report [format "cells %d, of which %d hold buffers and %d delay cells at scan data pins, %.0f um2" \
    $cell_count $hold_buffers $shift_cells $hold_area]
close $report

# Stop on overflow, so that the detailed router never starts on a congested route.
if {$overflow > 0} {
    error "global routing ends with $overflow overflowing gcells, see $report_dir/congestion.rpt"
}
