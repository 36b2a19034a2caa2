# For each pin that a chain of hold cells finally drives, the shortest path through it at the fast
# corner with extracted parasitics: capture pin, launching register output, endpoint, slack, source
# latency, capture clock arrival (twice), data arrival, and the launching register's clock arrival,
# in ns, one tab-separated line each. The skew is the capture arrival less the launch arrival.
# Usage, from the repository: DB=tdi.odb SPEF=tdi_fast.spef OUT=file.tsv
#     openroad -no_init -exit scripts/analysis/hold_skew.tcl
set plat /opt/orfs/flow/platforms/ihp-sg13g2
read_liberty $plat/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach f [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_*_fast_1p32V_m55C.lib] { read_liberty $f }
read_db $::env(DB)
read_sdc constraints/tdi_func.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# collect capture pins: follow each hold cell's output through buffers/hold cells
set caps {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set front [list [[$inst findITerm X] getNet]]
  while {[llength $front]} {
    set nf {}
    foreach n $front { foreach it [$n getITerms] {
      if {![$it isInputSignal]} continue
      set i [$it getInst]
      if {[string match hold* [$i getName]] || [string match *shift_hold* [$i getName]]} { lappend nf [[$i findITerm X] getNet] } else { dict set caps [$i getName]/[[$it getMTerm] getName] 1 }
    } }
    set front $nf
  }
}
if {![dict size $caps]} {
  error "no hold cells in $::env(DB)"
}
puts "capture pins [dict size $caps]"
set out [open $::env(OUT) w]
foreach p [dict keys $caps] {
  set pin [get_pins -quiet $p]
  if {$pin eq ""} continue
  set pe [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {$pe eq "" || [[lindex $pe 0] is_unconstrained]} { set pe [find_timing_paths -path_delay min -through $pin -group_path_count 1] }
  if {$pe eq ""} continue
  set pe [lindex $pe 0]
  set path [$pe path]
  set pins [$path pins]
  set sn "?"
  set la 0
  foreach pp [lreverse $pins] { set nm [get_full_name $pp]; if {[regexp {/(Q|Q_N|A_DOUT\[\d+\]|B_DOUT\[\d+\])$} $nm]} { set sn $nm; break } }; set enn [get_full_name [$pe pin]]
  puts $out [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $p $sn $enn [expr {1e9*[$pe slack]}] [expr {1e9*[$pe source_clk_latency]}] [expr {1e9*[$pe target_clk_delay]}] [expr {1e9*[$pe target_clk_delay]}] [expr {1e9*[$pe data_arrival_time]}]]
}
close $out
set in [open $::env(OUT)]; set lines [split [string trim [read $in]] "\n"]; close $in
set out [open $::env(OUT) w]
foreach l $lines {
  set f [split $l "\t"]
  set la -1
  set nm [lindex $f 1]
  if {[regsub {/(Q|Q_N)$} $nm {/CLK} ck]} { set cp [get_pins -quiet $ck]; if {$cp ne ""} { set la [get_property $cp arrival_min_rise] } }
  puts $out "$l\t$la"
}
close $out
