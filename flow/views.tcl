# Deveron-TDI hand-off views

source flow/session.tcl
open_stage $::env(HANDOFF_STAGE) 1
set corner $::env(CORNERS)
set view_dir $build_dir/views
file mkdir $view_dir

# Extract with the platform's nominal rules, and scale the capacitance by the spread of the
# kit's other rule sets for the slow and fast corners.
set scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $view_dir/tdi_$corner.spef
file delete tdi.totCap
read_spef $view_dir/tdi_$corner.spef
puts "views: wrote $view_dir/tdi_$corner.spef"

# timing view of this corner alone
write_timing_model -scene $corner -library_name tdi_$corner -cell_name tdi $view_dir/tdi_$corner.lib
puts "views: wrote $view_dir/tdi_$corner.lib"

# Write the abstract and the netlist with the typical session only, since neither depends on the corner.
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/tdi.lef
    puts "views: wrote $view_dir/tdi.lef"
    write_verilog -remove_cells $::env(FILL_CELLS) $view_dir/tdi.v
    puts "views: wrote $view_dir/tdi.v"
}
