# Deveron-TDI floorplan

source flow/session.tcl

# read the netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_verilog $build_dir/synth/tdi.v
link_design tdi

# Swap every flip-flop for its scan twin now, because the outline counts the scan cells
# and scan_replace crashes on IHP once the power grid is built.
set_dft_config -max_chains 6 -clock_mixing clock_mix
scan_replace

# Tie every scan enable to scan_en. Until the chains are stitched, each scan input takes its own
# flip-flop's output, so that no input floats and the loop is timed only while shifting.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    [$inst findITerm SCE] connect $scan_enable
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
        [$inst findITerm SCD] connect $output
    }
}

# measure cells and macros
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan_count
    } elseif {[string match sg13g2_df* [$master getName]]} {
        incr flop_count
    }
}
puts [format "cells %.0f um2 after scan replacement, macros %.0f um2, %d scan and %d plain flip-flops" \
    $cell_area $macro_area $scan_count $flop_count]

# Take the outline fixed at RTL freeze, which was sized there for the starting utilization at the
# aspect ratio. The margins are whole sites and rows, so that rows and tracks line up with the die origin.
foreach library [[ord::get_db] getLibs] {
    if {[set site [$library findSite CoreSite]] ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
lassign $::env(DIE_OUTLINE) die_width die_height
set core_width [expr {round(($die_width - 2.0 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Put Metal1 to Metal5 on the cells' grid, because the platform's tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# report
file mkdir $build_dir/floorplan
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set report [open $build_dir/floorplan/report.txt w]
puts $report [format "cell area after scan replacement  %10.0f um2" $cell_area]
puts $report [format "macro area                        %10.0f um2" $macro_area]
puts $report [format "scan flip-flops                   %10d" $scan_count]
puts $report [format "flip-flops without scan           %10d" $flop_count]
puts $report [format "core                              %10.2f x %.2f um" $core_width $core_height]
puts $report [format "die                               %10.2f x %.2f um" $die_width $die_height]
puts $report [format "die aspect ratio                  %10.4f" [expr {$die_width / $die_height}]]
puts $report [format "starting utilization              %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

save_stage floorplan
