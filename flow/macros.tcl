# Deveron-TDI bank macro placement

source flow/session.tcl
read_db $build_dir/floorplan/tdi.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

# Pair the sum and weight banks in name order, so that each lane holds one bank of each plane.
set sum_banks {}
set weight_banks {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    switch -glob [[$inst getMaster] getName] {
        RM_IHPSG13_2P_256x32_* { lappend sum_banks $inst }
        RM_IHPSG13_2P_256x16_* { lappend weight_banks $inst }
    }
}
if {[llength $sum_banks] != 4 || [llength $weight_banks] != 4} {
    error "expected four sum and four weight banks, found [llength $sum_banks] and [llength $weight_banks]"
}

# Stack the lanes from the north core edge down, weight banks against the east edge.
# Each macro sits on a row boundary and on the site grid, unrotated, with its pins on the
# bottom edge facing its own channel below.
set channel_dbu [expr {round([ord::microns_to_dbu $::env(LANE_CHANNEL)] / double($row_height)) * $row_height}]
set spacing_dbu [ord::microns_to_dbu $::env(MACRO_SPACING)]
set halo_dbu [ord::microns_to_dbu $::env(MACRO_HALO)]
set ceiling $core_top
set lanes {}
foreach sum $sum_banks weight $weight_banks {
    set sum_master [$sum getMaster]
    set weight_master [$weight getMaster]
    set height [$sum_master getHeight]
    set y [expr {$core_bottom + (($ceiling - $height - $core_bottom) / $row_height) * $row_height}]
    set weight_x [expr {(($core_right - [$weight_master getWidth]) / $site_width) * $site_width}]
    set sum_x [expr {(($weight_x - $spacing_dbu - [$sum_master getWidth]) / $site_width) * $site_width}]
    foreach inst [list $sum $weight] x [list $sum_x $weight_x] {
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts [format "%-40s R0 at (%.2f, %.2f)" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }

    # Keep cells out of the rows that the lane's macros touch, out of the gap between the two
    # banks and out of a halo west of the sum bank. The channel below stays open.
    set top [expr {$core_bottom + (($y + $height - $core_bottom + $row_height - 1) / $row_height) * $row_height}]
    if {$ceiling == $core_top} {
        set top $core_top
    }
    set keepout [odb::dbBlockage_create $block [expr {$sum_x - $halo_dbu}] $y $core_right $top]
    lappend lanes [list [$sum getName] [$weight getName] $y $top]
    set ceiling [expr {$y - $channel_dbu}]
}

# Remove the rows under the macros and their halo, and the slivers left between the two bank
# columns, so that no rail or cell lands there.
# The banks' NWell and implants reach 0.225 um below their outline, and their Metal1 starts on it,
# so the row just below each lane goes too. A cell there breaks the well and implant rules, and
# the rail on its edge would touch the bank's Metal1.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO_Y) -row_min_width $::env(MACRO_SPACING)

# report
file mkdir $build_dir/macros
set report [open $build_dir/macros/report.txt w]
puts $report [format "lane channel %.2f um" [ord::dbu_to_microns $channel_dbu]]
foreach lane $lanes {
    lassign $lane sum weight bottom top
    puts $report [format "%s + %s  rows %.2f to %.2f um" $sum $weight [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
}
close $report

save_stage macros
