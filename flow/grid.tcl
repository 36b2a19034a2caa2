# Deveron-TDI power grid

source flow/session.tcl
read_db $build_dir/pins/tdi.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: Metal1 rails tied straight to TopMetal1 stripes, which are the block's
# supply pins. Nothing goes on TopMetal2, which the chip keeps for itself.
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width $::env(GRID_TOPMETAL1_WIDTH) \
    -pitch $::env(GRID_TOPMETAL1_PITCH) -offset $::env(GRID_TOPMETAL1_OFFSET)
add_pdn_connect -grid rails -layers {Metal1 TopMetal1}

# Metal5 stripes across the core, in a grid of their own because they run parallel to the rails
# and pdngen would otherwise look for rail vias into them and stop (PDN-0179).
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $::env(GRID_METAL5_WIDTH) \
    -pitch $::env(GRID_METAL5_PITCH) -offset $::env(GRID_METAL5_OFFSET)
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Macro grid: Metal5 stripes across each bank reach its upright Metal4 pins. The pitch puts
# supply stripes over both the periphery pins (VDD!, lower third) and the array pins (VDDARRAY!).
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [[$inst getMaster] getName]
    }
}
define_pdn_grid -macro -name banks -cells [lsort -unique $banks] -orient {R0 MX} \
    -grid_over_boundary -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid banks -layer Metal5 -width $::env(GRID_METAL5_WIDTH) \
    -pitch $::env(GRID_BANK_PITCH) -offset $::env(GRID_BANK_OFFSET)
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# check every supply net
file mkdir $build_dir/grid
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/grid/$net.errors
}

# report
set report [open $build_dir/grid/report.txt w]
foreach net {VDD VSS} {
    set wires 0
    set layers {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            incr wires
            if {![$box isVia]} {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    puts $report "$net: $wires shapes, by layer: $layers"
}
close $report

save_stage grid
