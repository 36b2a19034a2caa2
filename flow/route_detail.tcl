# Deveron-TDI detailed routing

source flow/session.tcl
open_stage groute 1
set block [ord::get_db_block]
set report_dir $build_dir/droute
file mkdir $report_dir

if {![grt::have_routes]} {
    error "the global routing database holds no routes"
}

# Fill free row space with decap cells up to DECAP_TARGET_PF, in the rows of the highest static
# drop first, which lie under the clock tree and the busiest logic. They go in before routing,
# because a decap cell placed beside routed pins breaks M1.b, and they are fixed, so that the
# ECO rounds place new cells around them.
estimate_parasitics -global_routing
analyze_power_grid -net VDD
set decap_cells {}
foreach {master capacitance} $::env(DECAP_CELLS) {
    lappend decap_cells $master $capacitance
}
insert_decap -target_cap [expr {$::env(DECAP_TARGET_PF) * 1000.0}] -cells $decap_cells
set decap_count 0
set decap_capacitance 0.0
set decap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $decap_cells [$master getName]]} {
        $inst setPlacementStatus FIRM
        incr decap_count
        set decap_capacitance [expr {$decap_capacitance + [dict get $decap_cells [$master getName]]}]
        set decap_area [expr {$decap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
global_connect
check_placement -verbose
puts [format "droute: %d decap cells, %.0f um2, %.1f pF" $decap_count $decap_area [expr {$decap_capacitance / 1000.0}]]

# route
set route_options [list -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/maze.log \
    -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options
set violations [drt::detailed_route_num_drvs]
puts "droute: $violations router violations after the first route"

# Repair what antenna violations the detours left, and route the touched nets again.
# The repair's incremental route has stopped with GRT-0183 (heap underflow in the maze route of
# net21034) on two layouts, in this form and with one diode-only iteration, which the router's
# warning GRT-0121 asks for. This form routed the handed-off layout.
set round 0
while {[check_antennas -report_file $report_dir/antennas_$round.txt] && $round < $::env(DROUTE_ANTENNA_ROUNDS)} {
    incr round
    repair_antennas sg13g2_antennanp -iterations 5
    detailed_route {*}$route_options
    set violations [drt::detailed_route_num_drvs]
    puts "droute: $violations router violations after antenna round $round"
}
set antennas [ant::antenna_violation_count]

if {![design_is_routed -verbose]} {
    error "some nets are left without routes"
}

save_stage droute

# report
report_wire_length -detailed_route -summary > $report_dir/wire_length.txt
set report [open $report_dir/report.txt w]
puts $report [format "decap cells %d, %.0f um2, %.1f pF" $decap_count $decap_area [expr {$decap_capacitance / 1000.0}]]
puts $report "router violations $violations"
puts $report "antenna violations $antennas after $round repair rounds"
close $report
