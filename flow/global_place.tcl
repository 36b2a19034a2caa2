# Deveron-TDI global placement

source flow/session.tcl
open_stage grid
set block [ord::get_db_block]

# Leave the test controls free while placing and repairing, so that scan_en and the test-mode
# bypass get buffer trees and shift paths get repaired too; the resizer skips nets held constant.
unset_case_analysis [get_ports {test_mode scan_en}]

# Fix the root clock gate and the sequencer's flip-flops beside the clk pin, so that the gate
# enable stays short and the gated tree starts at the middle of the south edge.
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set site_width [ord::dbu_to_microns [[[lindex $rows 0] getSite] getWidth]]

set root_gate [sta::sta_to_db_inst [get_cells u_root_gate.*]]
set gate_width [ord::dbu_to_microns [[$root_gate getMaster] getWidth]]
set gate_row [lindex $rows 1]
place_inst -name [$root_gate getName] -status FIRM -orientation [$gate_row getOrient] \
    -location [list [expr {round(($clock_x - $gate_width / 2) / $site_width) * $site_width}] \
        [ord::dbu_to_microns [[$gate_row getBBox] yMin]]]

set sequencer_flops {}
foreach cell [all_registers -cells] {
    if {[string match u_sequencer.* [get_full_name $cell]]} {
        lappend sequencer_flops [sta::sta_to_db_inst $cell]
    }
}
set sequencer_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sequencer_flops]
set per_row 4
set index 0
foreach inst $sequencer_flops {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set row [lindex $rows [expr {2 + $index / $per_row}]]
    set column [expr {$index % $per_row - $per_row / 2.0}]
    set x [expr {round(($clock_x + $column * ($width + 2 * $site_width)) / $site_width) * $site_width}]
    place_inst -name [$inst getName] -status FIRM -orientation [$row getOrient] \
        -location [list $x [ord::dbu_to_microns [[$row getBBox] yMin]]]
    incr index
}
puts "global: root gate and [llength $sequencer_flops] sequencer flip-flops fixed at x = $clock_x um"

# Give each tie load its own tie cell, and drop the buffers that synthesis chained onto
# high-fanout nets, so that the resizer buffers them again from placed positions.
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# buffer every port
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4


# global placement
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

# Fix the spare groups on their grid once the logic is placed, so that the logic keeps the
# placement that it takes without them, and the placement stage's legalization moves only the
# cells under a group. Fixed before global placement, the groups moved every cell, and the clock
# tree built on that placement came out 0.2 ns later on average (runs/r14_spares.rst).
file mkdir $build_dir/global
source flow/spares.tcl

# report
file mkdir $build_dir/global
set report [open $build_dir/global/report.txt w]
foreach inst [list $root_gate {*}$sequencer_flops] {
    lassign [$inst getLocation] x y
    puts $report [format "%-40s fixed at (%.2f, %.2f)" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $report

save_stage global
