# Deveron-TDI pin placement

source flow/session.tcl
read_db $build_dir/macros/tdi.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Fix the compute clock at the middle of the south edge, under the root gate and sequencer.
set middle [expr {round($die_width / 2.0 / 0.48) * 0.48}]
place_pin -pin_name clk -layer Metal2 -location [list $middle 0] -force_to_die_boundary

# pixel stream on the west edge
set_io_pin_constraint -pin_names [ports_matching {s_axis_*}] -region left:*

# Keep the result stream on the east edge below the macro block, next to the drain.
set block_bottom $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set block_bottom [expr {min($block_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    }
}
set_io_pin_constraint -pin_names [ports_matching {m_axis_*}] -region right:0-[expr {int($block_bottom)}]

# register port and its clock and reset on the south edge, west of the compute clock
set_io_pin_constraint -pin_names [ports_matching {reg_* cfg_clk cfg_rst_n}] -region bottom:0-[expr {int($middle) - 20}]

# compute reset and test ports on the south edge, east of the compute clock
set_io_pin_constraint -pin_names [ports_matching {rst_n test_mode scan_en scan_in* scan_out*}] \
    -region bottom:[expr {int($middle) + 20}]-[expr {int($die_width)}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 30 -min_distance 2

# report
file mkdir $build_dir/pins
set report [open $build_dir/pins/report.txt w]
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $report [format "%-20s %9.2f %9.2f" [$bterm getName] $x $y]
}
close $report

save_stage pins
