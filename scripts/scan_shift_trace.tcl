# Scan chain trace

proc fail {message} {
    puts "scan_shift: $message"
    puts "scan_shift: FAIL"
    exit 1
}

# Follow a net through buffers and inverters to its chain loads: scan inputs of flops, data
# inputs of latches and scan outputs. Each load comes with the parity of inverters on its way.
proc chain_loads {net} {
    set found {}
    if {$net eq "" || $net eq "NULL"} {
        return $found
    }
    set frontier [list [list $net 0]]
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier item]
        lassign $item net parity
        foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
            if {[string match scan_out* [get_full_name $port]]} {
                lappend found [list port [get_full_name $port] $parity $port]
            }
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_lib_cells -of_objects $cell]
            set pin_name [get_property $pin lib_pin_name]
            if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                set next_parity [expr {$parity ^ [get_property $master is_inverter]}]
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne "" && $next ne "NULL"} {
                        lappend frontier [list $next $next_parity]
                    }
                }
            } elseif {$pin_name eq "SCD"} {
                lappend found [list flop [get_full_name $cell] $parity $cell]
            } elseif {$pin_name eq "D" && [dict exists $::latches [get_full_name $cell]]} {
                lappend found [list latch [get_full_name $cell] $parity $cell]
            }
        }
    }
    return $found
}

set netlist $::env(NETLIST)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tdi"}]
set platform /opt/orfs/flow/platforms/ihp-sg13g2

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

try {
    foreach file [list $netlist $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib] {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set handle [open $netlist]
    set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $handle]]]
    close $handle
    foreach macro $macros {
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
    read_verilog $netlist
    link_design $top

    # scan flops and latches
    set latches {}
    foreach cell [all_registers -level_sensitive -cells] {
        dict set latches [get_full_name $cell] 1
    }
    set scan_flops {}
    set plain_flops 0
    set spare_flops 0
    foreach cell [all_registers -edge_triggered -cells] {
        if {[spare_flop $cell]} {
            incr spare_flops
        } elseif {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name==SCD"]] > 0} {
            dict set scan_flops [get_full_name $cell] ""
        } elseif {![get_property [get_lib_cells -of_objects $cell] is_memory]} {
            incr plain_flops
        }
    }
    puts "scan_shift: [dict size $scan_flops] scan flops, $plain_flops flops without scan, [dict size $latches] latches, $spare_flops spare flops off the chains"

    # walk each chain from its scan input
    set inputs [lsort -dictionary [lmap port [get_ports -quiet scan_in*] {get_full_name $port}]]
    if {[llength $inputs] == 0} {
        fail "$top has no scan_in port"
    }
    set chains 0
    foreach input $inputs {
        set index [regsub {^.*\[(\d+)\]$} $input {\1}]
        set net [get_nets -quiet $input]
        set loads [expr {$net eq "" ? {} : [chain_loads $net]}]
        if {[llength $loads] == 0} {
            puts "scan_shift: $input drives no chain"
            continue
        }
        set flops 0
        set latch_count 0
        set parity 0
        set visited {}
        while {1} {
            if {[llength $loads] != 1} {
                fail "chain from $input forks or breaks after [expr {$flops + $latch_count}] elements: [llength $loads] loads [lmap load $loads {lindex $load 1}]"
            }
            lassign [lindex $loads 0] kind name step object
            set parity [expr {$parity ^ $step}]
            if {$kind eq "port"} {
                break
            }
            if {[dict exists $visited $name]} {
                fail "chain from $input loops at $name"
            }
            dict set visited $name 1
            if {$kind eq "flop"} {
                incr flops
                if {[dict get $scan_flops $name] ne ""} {
                    fail "$name sits on two chains"
                }
                dict set scan_flops $name $input
            } else {
                incr latch_count
            }
            set output [get_pins -of_objects $object -filter "lib_pin_name==Q"]
            set loads [chain_loads [get_nets -of_objects $output]]
        }
        set output_index [regsub {^.*\[(\d+)\]$} $name {\1}]
        puts "scan_shift: chain $index out $output_index flops $flops latches $latch_count inverted $parity"
        incr chains
    }

    # every scan flop must be on a chain
    set loose {}
    dict for {name input} $scan_flops {
        if {$input eq ""} {
            lappend loose $name
        }
    }
    if {[llength $loose] > 0} {
        fail "[llength $loose] scan flops on no chain, first [lindex $loose 0]"
    }
    if {$chains == 0} {
        fail "no chain found"
    }
} on error {message} {
    fail $message
}
puts "scan_shift: $chains chains traced"
