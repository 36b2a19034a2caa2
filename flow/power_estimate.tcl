# Deveron-TDI placed power estimate

source flow/session.tcl
open_stage cts-trial 1
estimate_parasitics -placement

# Report with the default switching activity, because no workload has run on this netlist yet.
set report_dir $build_dir/power-estimate
file mkdir $report_dir
report_power -scene typical > $report_dir/power_typical.txt

# power by group
set report [open $report_dir/report.txt w]
puts $report [exec sed -n {/Group/,/^Total/p} $report_dir/power_typical.txt]
close $report
