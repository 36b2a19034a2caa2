# Deveron-TDI placement

source flow/session.tcl
open_stage scan
set block [ord::get_db_block]

# Leave the test controls free while repairing, so that scan_en and the test-mode bypass get
# buffer trees and shift paths get repaired too; the resizer skips nets held constant.
unset_case_analysis [get_ports {test_mode scan_en}]

# electrical and setup repair
estimate_parasitics -placement
repair_design -max_utilization 80
repair_setup place 80 placement

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supply pins of the cells that this stage added.
global_connect

save_stage place

# timing at both corners, in functional mode
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
set report_dir $build_dir/place
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $report_dir/setup_slow.txt
report_checks -path_delay max -scenes fast -group_path_count 5 > $report_dir/setup_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 5 > $report_dir/hold_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 > $report_dir/hold_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $report_dir/setup_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

set report [open $report_dir/report.txt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
        puts $report [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $corner $check \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr cell_count
    }
}
puts $report [format "placed cells %d, %.0f um2" $cell_count $cell_area]
close $report
file copy -force $build_dir/scan/chains.txt $report_dir/chains.txt

# Route globally for the congestion report only; the saved database stays unrouted.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
file delete $report_dir/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
