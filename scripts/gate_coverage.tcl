# Clock gate coverage of the flip-flops

# Usage: NETLIST=... [TOP=tdi] [MIN_GATED_PCT=90] sta -exit scripts/gate_coverage.tcl
# Counts every edge-triggered flip-flop by what drives its clock pin: a local gate (a clock gate whose
# own clock comes through another gate), the root gate alone, or no gate at all.

set platform /opt/orfs/flow/platforms/ihp-sg13g2
set netlist $::env(NETLIST)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tdi"}]
set min_gated [expr {[info exists ::env(MIN_GATED_PCT)] ? $::env(MIN_GATED_PCT) : 90.0}]
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
# The clock tree pads early groups with delay cells, which pass the clock like buffers.
set pass_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

if {![file readable $netlist]} {
  puts "gate_coverage: FAIL cannot read $netlist"
  exit 1
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

# A spare flip-flop is named spare_* and has its clock pin held by a tie cell.
proc spare_flop {cell} {
    if {![string match spare_* [get_full_name $cell]]} {
        return 0
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

# Walk back from a clock pin to the first clock gate or port
proc clock_source {pin} {
  global gate_masters pass_masters
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list none ""]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] == 0} {
      return [list port ""]
    }
    set driver [lindex $drivers 0]
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[lsearch -exact $gate_masters $master] >= 0} {
      return [list gate $inst]
    }
    if {[lsearch -exact $pass_masters $master] < 0} {
      return [list logic $inst]
    }
    set pin [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
  }
}

# Classify every flip-flop
set counts [dict create local 0 root 0 ungated 0]
set ungated {}
set spares 0
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  if {[spare_flop [get_cells -of_objects $clock_pin]]} {
    incr spares
    continue
  }
  lassign [clock_source $clock_pin] kind gate
  if {$kind ne "gate"} {
    dict incr counts ungated
    lappend ungated [get_full_name [get_cells -of_objects $clock_pin]]
    continue
  }
  lassign [clock_source [get_pins -of_objects $gate -filter "name==CLK"]] upstream_kind upstream_gate
  if {$upstream_kind eq "gate"} {
    dict incr counts local
  } else {
    dict incr counts root
  }
}

# Report and judge
set total [expr {[dict get $counts local] + [dict get $counts root] + [dict get $counts ungated]}]
if {$total == 0} {
  puts "gate_coverage: FAIL no flip-flops found in $netlist"
  exit 1
}
set gated_pct [expr {100.0 * ([dict get $counts local] + [dict get $counts root]) / $total}]
set local_pct [expr {100.0 * [dict get $counts local] / $total}]
puts [format "gate_coverage: flip-flops %d, behind a local gate %d, behind the root gate only %d, ungated %d" \
  $total [dict get $counts local] [dict get $counts root] [dict get $counts ungated]]
puts [format "gate_coverage: gated %.1f%% (limit %.1f%%), behind a local gate %.1f%%" $gated_pct $min_gated $local_pct]
puts [format "gate_coverage: spare flip-flops with tied clocks, not counted: %d (gated %.1f%% with them counted as ungated)" \
  $spares [expr {100.0 * ([dict get $counts local] + [dict get $counts root]) / ($total + $spares)}]]
foreach name [lrange [lsort $ungated] 0 19] {
  puts "gate_coverage: ungated $name"
}
if {$gated_pct < $min_gated} {
  puts "gate_coverage: FAIL"
  exit 1
}
puts "gate_coverage: PASS"
