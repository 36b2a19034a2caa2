# Compute clock insertion delay and skew

proc fail {message} {
    puts "clock_latency: $message"
    puts "clock_latency: FAIL"
    exit 1
}

set limit [expr {[info exists ::env(LIMIT_NS)] ? $::env(LIMIT_NS) : 2.7}]
set sdc constraints/tdi_func.sdc
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

try {
    # database from openroad -db
    set block [ord::get_db_block]
    if {$block eq "NULL" || $block eq ""} {
        fail "no database loaded (run openroad -db FILE.odb -exit scripts/clock_latency.tcl)"
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [[$inst getMaster] getName]
        }
    }
    set macros [lsort -unique $macros]
    puts "clock_latency: block [$block getName], [llength [$block getInsts]] instances, [llength $macros] macro views"

    # corners
    define_corners slow typ fast
    foreach corner {slow typ fast} cells {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} \
        memories {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
        set files [list $platform/lib/sg13g2_stdcell_$cells.lib]
        foreach macro $macros {
            lappend files $sram_libs/${macro}_$memories.lib
        }
        foreach file $files {
            if {![file readable $file]} {
                fail "cannot read $file"
            }
            read_liberty -corner $corner $file
        }
    }

    # The SDC propagates the clocks once it is told that the tree is built.
    if {![file readable $sdc]} {
        fail "cannot read $sdc"
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    # Read each corner's extracted parasitics from SPEF_DIR (tdi_slow.spef, tdi_typical.spef,
    # tdi_fast.spef) when it is given, else estimate the wires from placement.
    if {[info exists ::env(SPEF_DIR)]} {
        foreach corner {slow typ fast} name {slow typical fast} {
            set spef $::env(SPEF_DIR)/tdi_$name.spef
            if {![file readable $spef]} {
                fail "cannot read $spef"
            }
            read_spef -corner $corner $spef
        }
        puts "clock_latency: constraints $sdc, parasitics extracted, from $::env(SPEF_DIR)"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        puts "clock_latency: constraints $sdc, parasitics estimated from placement"
    }

    # sinks and tree
    set clock [get_clocks -quiet clk]
    if {$clock eq ""} {
        fail "$sdc defines no clock clk"
    }
    set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
    set memory_sinks 0
    foreach sink $sinks {
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $sink]] is_memory]} {
            incr memory_sinks
        }
    }
    set repeaters 0
    foreach cell [get_cells *] {
        set master [get_lib_cells -of_objects $cell]
        if {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
            set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
            if {[sta::is_clock $input]} {
                incr repeaters
            }
        }
    }
    puts "clock_latency: clk sinks [llength $sinks] ([expr {[llength $sinks] - $memory_sinks}] flip-flops, $memory_sinks SRAM clock pins), $repeaters tree buffers and inverters"
    if {[llength $sinks] == 0} {
        fail "clk reaches no flip-flop or SRAM"
    }
    if {$repeaters == 0} {
        fail "the clk network has no buffer or inverter, so no tree is built"
    }

    # Take each sink's rising-edge latency midway between its early and late arrival,
    # which removes the OCV derate, and keep the late one apart.
    sta::worst_slack_cmd max
    set arrivals {}
    foreach sink $sinks {
        foreach vertex [$sink vertices] {
            foreach side {min max} {
                set paths [$vertex path_iterator rise $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock (\w+)\)} [$path tag] -> corner kind]} {
                        continue
                    }
                    if {$kind ne "prop"} {
                        fail "clk is not propagated at [get_full_name $sink]"
                    }
                    dict set arrivals $corner [get_full_name $sink] $side [expr {[$path arrival] * 1e9}]
                }
                $paths finish
            }
        }
    }

    # statistics at each corner
    puts [format "clock_latency: %-6s %7s %7s %7s %7s %9s  (ns)" corner mean min max skew "late max"]
    foreach corner {slow typ fast} {
        if {![dict exists $arrivals $corner] || [dict size [dict get $arrivals $corner]] != [llength $sinks]} {
            fail "no clk arrival at some sinks at the $corner corner"
        }
        set latencies {}
        set late 0.0
        dict for {name sides} [dict get $arrivals $corner] {
            if {![dict exists $sides min] || ![dict exists $sides max]} {
                fail "no early or late arrival at $name at the $corner corner"
            }
            lappend latencies [list [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}] $name]
            set late [expr {max($late, [dict get $sides max])}]
        }
        set latencies [lsort -real -index 0 $latencies]
        set total 0.0
        foreach item $latencies {
            set total [expr {$total + [lindex $item 0]}]
        }
        set lowest [lindex $latencies 0 0]
        set highest [lindex $latencies end 0]
        puts [format "clock_latency: %-6s %7.3f %7.3f %7.3f %7.3f %9.3f" $corner [expr {$total / [llength $latencies]}] \
            $lowest $highest [expr {$highest - $lowest}] $late]
        dict set worst $corner [lindex $latencies end]
    }
} on error {message} {
    fail $message
}

# verdict
lassign [dict get $worst slow] slow_max slow_sink
puts [format "clock_latency: slow-corner maximum %.3f ns at %s, limit %.3f ns" $slow_max $slow_sink $limit]
if {$slow_max > $limit} {
    fail "insertion delay over the limit"
}
puts "clock_latency: PASS"
