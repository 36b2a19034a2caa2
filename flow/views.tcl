# Deveron-TDI hand-off views

source flow/session.tcl
# The timing views take the clock pins without a driving cell (constraints/tdi_shared.sdc).
set ::tdi_views_ideal_clock_drive 1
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

# Rewrite the supply pins as pg_pin groups at the corner's voltage, because the timing model
# writes them as plain inputs, which a chip netlist would then have to drive.
set liberty_file $view_dir/tdi_$corner.lib
set channel [open $liberty_file]
set liberty [read $channel]
close $channel
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $liberty -> voltage]} {
    error "$liberty_file has no nom_voltage"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set type [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
    set name [$bterm getName]
    append voltage_maps "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);\n"
    set pattern [format {pin\("%s"\) \{[^{}]*\}} $name]
    set group [format "pg_pin(\"%s\") {\n      pg_type : %s;\n      voltage_name : \"%s\";\n    }" $name $type $name]
    if {[regsub $pattern $liberty $group liberty] != 1} {
        error "$liberty_file has no pin $name"
    }
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $liberty "\\1$voltage_maps" liberty
set channel [open $liberty_file w]
puts -nonewline $channel $liberty
close $channel
puts "views: wrote $liberty_file"

# Write the abstract and the netlist with the typical session only, since neither depends on the corner.
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/tdi.lef
    puts "views: wrote $view_dir/tdi.lef"
    write_verilog -remove_cells $::env(FILL_CELLS) $view_dir/tdi.v
    puts "views: wrote $view_dir/tdi.v"
}
