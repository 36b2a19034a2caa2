# Deveron-TDI finishing

source flow/session.tcl
open_stage droute 1
set block [ord::get_db_block]
set report_dir $build_dir/final
file mkdir $report_dir

# fill the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Connect the supply pins of every cell, fill included.
global_connect

# Run the router's checker afresh with the fill in place. It also marks some false
# violations at the edges of its own tiles, so its count is an upper bound.
drt::check_drc -output_file $report_dir/route_drc.rpt
set markers [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $markers]]
close $markers
check_antennas -report_file $report_dir/antennas.txt
set antennas [ant::antenna_violation_count]

# Write the database and the DEF before extraction, which drops the router's patches.
save_stage final
write_def $build_dir/final/tdi.def

# Extract with the platform's nominal rules, then scale the capacitance by the spread of
# the kit's other rule sets: up 12% for the slow corner and down 12% for the fast one.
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
report_checks -path_delay max -scenes fast -group_path_count 5 > $report_dir/setup_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 20 > $report_dir/hold_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 > $report_dir/hold_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $report_dir/setup_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

# report
set fill_count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr fill_count
    }
}
set report [open $report_dir/report.txt w]
puts $report "router checker markers $violations"
puts $report "antenna violations $antennas"
puts $report "fill cells $fill_count"
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
        puts $report [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $corner $check \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
close $report
