# Clock-network power estimate for comparing trees on one placement: OpenSTA at the typical
# corner with placement parasitics, each clock gate's output activity taken from a sign-off
# activity file (ACT, lines of set "::so::activity(PIN)" {density duty}) and carried down its
# branch. Its absolute figure is not sign-off's (run J: 14.6 mW here, 9.01 mW at sign-off).
# Usage, from the repository: DB=tdi.odb ACT=activity.tcl openroad -no_init -exit scripts/analysis/clock_power_estimate.tcl
set plat /opt/orfs/flow/platforms/ihp-sg13g2
read_liberty $plat/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach f [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_*_typ_1p20V_25C.lib] { read_liberty $f }
read_db $::env(DB)
read_sdc constraints/tdi_func.sdc
set_propagated_clock [all_clocks]
source $plat/setRC.tcl
set_wire_rc -clock -resistance 0.45e-3 -capacitance 1.9e-4
estimate_parasitics -placement
# gate GCLK activities
set act {}
set ch [open $::env(ACT)]
while {[gets $ch line] >= 0} {
  if {[regexp {activity\(([^)]*gate\.u_cell)\.GCLK\)" \{([^ ]+) ([^ ]+)\}} $line -> g d du]} { dict set act $g [list [expr {$d/1.33e8}] $du] }
}
close $ch
if {![dict size $act]} {
  error "no gate activity in $::env(ACT)"
}
puts "gates with activity [dict size $act]"
set block [ord::get_db_block]
proc walk {net a du} {
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set i [$it getInst]
    set pin [get_pins "[$i getName]/[[$it getMTerm] getName]"]
    set_power_activity -pins $pin -activity $a -duty $du
    if {[$i findITerm GCLK] ne "NULL" && [[$it getMTerm] getName] eq "CLK"} {
      set nm [string map {\\ {}} [$i getName]]
      lassign [expr {[dict exists $::act $nm] ? [dict get $::act $nm] : [list $a $du]}] na nd
      set_power_activity -pins [get_pins "[$i getName]/GCLK"] -activity $na -duty $nd
      walk [[$i findITerm GCLK] getNet] $na $nd
    } elseif {[$i findITerm X] ne "NULL" && [regexp {^sg13g2_(buf|dly)} [[$i getMaster] getName]]} {
      walk [[$i findITerm X] getNet] $a $du
    }
  }
}
walk [[$block findBTerm clk] getNet] 2.0 0.5
report_power
