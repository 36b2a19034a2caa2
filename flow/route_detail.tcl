# Deveron-TDI detailed routing

source flow/session.tcl
open_stage groute 1
set report_dir $build_dir/droute
file mkdir $report_dir

if {![grt::have_routes]} {
    error "the global routing database holds no routes"
}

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
puts $report "router violations $violations"
puts $report "antenna violations $antennas after $round repair rounds"
close $report
