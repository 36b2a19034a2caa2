# Deveron-TDI trial clock tree

source flow/session.tcl
open_stage place

# Build the tree. The kit's fanout limit of eight binds clock nets too, so leaves are
# clustered by eight and the trunk gets repeaters at a fixed distance. Balancing against the
# gated subtrees' delay is off, because it delayed the free-running branch (sequencer, reset
# bridge, request synchronizer) by 2.7 ns and so took that from the root gate's enable path.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -no_insertion_delay -repair_clock_nets
detailed_placement
check_placement
global_connect

# Read the constraints again as they stand once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

save_stage cts-trial

# insertion delay and skew of the compute clock at the slow corner
set report_dir $build_dir/cts-trial
report_clock_latency -clocks clk -scenes slow > $report_dir/latency_slow.txt
# report_clock_skew fails when given -clocks, so it reports both clocks.
report_clock_skew -setup -scenes slow > $report_dir/skew_slow.txt
report_clock_skew -setup -scenes fast > $report_dir/skew_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/setup_slow.txt

# Latency of every register clock pin under the compute clock. The free-running branch stays
# near the root gate's clock pin, so it is counted apart from the gated tree.
set gated {}
set free {}
dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
    set latency [sta::time_sta_ui [dict get $corners slow]]
    if {$latency < 1.0} {
        lappend free $latency
    } else {
        lappend gated $latency
    }
}
set gated [lsort -real $gated]
set free [lsort -real $free]
set skew_text [exec sed -n {/^Clock clk$/,/setup skew/p} $report_dir/skew_slow.txt]
regexp {([-0-9.]+) setup skew} $skew_text -> skew
set report [open $report_dir/report.txt w]
puts $report [format "compute clock sinks                %6d, of which %d on the free-running branch" \
    [expr {[llength $gated] + [llength $free]}] [llength $free]]
puts $report [format "slow insertion delay, mean         %6.3f ns over all sinks" [mean_clock_arrival clk slow]]
puts $report [format "slow insertion delay, gated tree   %6.3f to %.3f ns" [lindex $gated 0] [lindex $gated end]]
puts $report [format "slow insertion delay, free branch  %6.3f to %.3f ns" [lindex $free 0] [lindex $free end]]
puts $report [format "slow latency spread, gated tree    %6.3f ns" [expr {[lindex $gated end] - [lindex $gated 0]}]]
puts $report [format "slow setup skew (report_clock_skew) %5.3f ns" $skew]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-5s setup WNS %8.3f ns  hold WNS %8.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $report
