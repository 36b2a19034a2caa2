# Clock network and clock interaction review

proc fail {message} {
    puts "clock_review: $message"
    puts "clock_review: FAIL"
    exit 1
}

proc env_or {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Print a classification line for each load type of a clock
proc report_loads {mode counts levels} {
    foreach type {flip-flops "clock gates" "SRAM clock pins" latches other} {
        set count [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
        set span ""
        if {$count > 0} {
            set span [format "  levels %d to %d" {*}[dict get $levels $type]]
        }
        puts [format "clock_review: %s   %-16s %6d%s" $mode $type $count $span]
    }
}

set netlist [env_or NETLIST build/flow/synth/tdi.v]
set top [env_or TOP tdi]
set sdc_files [env_or SDC "constraints/tdi_func.sdc constraints/tdi_shift.sdc"]
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

try {
    # read the slow Liberty of the cells and of the macros the netlist uses
    foreach file [list $netlist {*}$sdc_files $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib] {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set handle [open $netlist]
    set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $handle]]]
    close $handle
    foreach macro $macros {
        set lib $sram_libs/${macro}_slow_1p08V_125C.lib
        if {![file readable $lib]} {
            fail "no slow Liberty for $macro"
        }
        read_liberty $lib
    }
    puts "clock_review: netlist $netlist, top $top, [llength $macros] macro views"

    set failures {}
    foreach sdc $sdc_files {
        set mode [regsub {^.*_} [file rootname [file tail $sdc]] {}]

        # Link again for each mode, which drops every constraint of the one before.
        read_verilog $netlist
        link_design $top
        read_sdc $sdc
        puts "clock_review: $mode constraints $sdc"
        set clocks [all_clocks]
        if {[llength $clocks] == 0} {
            fail "$sdc defines no clock"
        }
        set latches {}
        foreach cell [all_registers -level_sensitive -cells] {
            dict set latches [get_full_name $cell] 1
        }

        # (a) walk each clock from its source to its endpoints, sorted by type, as in "Timing path
        # analysis: clock network and clock interaction", section 1
        set reached {}
        set clock_sources {}
        foreach clock $clocks {
            set name [get_name $clock]
            set sources [get_property $clock sources]
            foreach source $sources {
                dict set clock_sources [get_full_name $source] $name
            }
            set counts {}
            set levels {}
            set tree {}
            set frontier {}
            foreach source $sources {
                lappend frontier [list [get_nets [get_full_name $source]] 0]
            }
            puts [format "clock_review: %s clock %s from %s, period %.3f ns" $mode $name \
                [join [lmap source $sources {get_full_name $source}]] [get_property $clock period]]
            while {[llength $frontier] > 0} {
                set frontier [lassign $frontier item]
                lassign $item net level
                foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
                    dict incr counts other
                    lappend failures "$mode clock $name net [get_full_name $net] drives output port [get_full_name $port]"
                }
                foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                    set cell [get_cells -of_objects $pin]
                    set master [get_lib_cells -of_objects $cell]
                    set port [get_lib_pins [get_name $master]/[get_property $pin lib_pin_name]]
                    set type other
                    if {[llength [get_pins -of_objects $cell -filter "direction==output"]] == 0} {
                        # antenna diodes load the net but have no function
                        continue
                    } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                        set type tree
                    } elseif {[get_property $port is_register_clock]} {
                        if {[get_property $master is_memory]} {
                            set type "SRAM clock pins"
                        } elseif {[dict exists $latches [get_full_name $cell]]} {
                            set type latches
                        } else {
                            set type flip-flops
                        }
                        dict set reached [get_full_name $pin] $name
                    } elseif {[get_property $port is_clock]} {
                        set type "clock gates"
                    }
                    if {$type eq "other"} {
                        lappend failures "$mode clock $name net [get_full_name $net] drives data pin [get_full_name $pin] ([get_name $master])"
                    }
                    if {$type ne "tree"} {
                        dict incr counts $type
                        set span [expr {[dict exists $levels $type] ? [dict get $levels $type] : [list $level $level]}]
                        dict set levels $type [list [expr {min([lindex $span 0], $level)}] [expr {max([lindex $span 1], $level)}]]
                    }

                    # follow the clock through buffers, inverters and clock gates
                    if {$type eq "tree" || $type eq "clock gates"} {
                        set cell_name [get_full_name $cell]
                        if {[dict exists $tree $cell_name]} {
                            continue
                        }
                        dict set tree $cell_name [get_name $master]
                        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                            set next [get_nets -quiet -of_objects $output]
                            if {$next ne "" && $next ne "NULL"} {
                                lappend frontier [list $next [expr {$level + 1}]]
                            }
                        }
                    }
                }
            }
            report_loads $mode $counts $levels
            set gates [expr {[dict exists $counts "clock gates"] ? [dict get $counts "clock gates"] : 0}]
            puts "clock_review: $mode   tree cells [dict size $tree], of which $gates clock gates"
        }

        # register clock pins that no clock reaches
        set unclocked 0
        foreach pin [all_registers -clock_pins] {
            if {![dict exists $reached [get_full_name $pin]]} {
                incr unclocked
            }
        }
        puts "clock_review: $mode register clock pins reached by no clock: $unclocked"

        # (b) classify every clock pair by the kind of constraint on its endpoints. As in section 2
        # of the same document, a pair whose clocks share no source is asynchronous, and timing it
        # without an exception is unsafe.
        sta::worst_slack_cmd max
        set launch_ports {}
        set unclocked_inputs {}
        foreach port [all_inputs] {
            set pin [sta::get_port_pin $port]
            set found {}
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set paths [$vertex path_iterator $edge max]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] clk_src} [$path tag] -> clock_name]} {
                            dict set found $clock_name 1
                        }
                    }
                    $paths finish
                }
            }
            foreach clock_name [dict keys $found] {
                dict lappend launch_ports $clock_name $port
            }
            if {[dict size $found] == 0 && ![dict exists $clock_sources [get_full_name $port]]} {
                lappend unclocked_inputs [get_full_name $port]
            }
        }
        puts "clock_review: $mode inputs on no clock: [join [lsort $unclocked_inputs]]"
        puts [format "clock_review: %s %-22s %-13s %7s %9s %9s %10s" $mode "launch -> capture" class timed "max delay" "not timed" "worst (ns)"]
        foreach from $clocks {
            set from_name [get_name $from]

            # endpoints that the launch clock reaches, by their capture clock
            set starts [all_registers -clock $from -output_pins]
            if {[dict exists $launch_ports $from_name]} {
                lappend starts {*}[dict get $launch_ports $from_name]
            }
            set reachable {}
            if {[llength $starts] > 0} {
                foreach end [get_fanout -from $starts -endpoints_only -trace_arcs enabled] {
                    if {[get_property $end is_port]} {
                        continue
                    }
                    set cell [get_cells -of_objects $end]
                    foreach clock_pin [get_pins -of_objects $cell -filter "direction==input"] {
                        if {![get_property $clock_pin is_clock]} {
                            continue
                        }
                        foreach capture [get_property $clock_pin clocks] {
                            dict set reachable [get_name $capture] [get_full_name $end] 1
                        }
                    }
                }
            }

            foreach to $clocks {
                set to_name [get_name $to]
                set timed {}
                set bounded {}
                set worst ""
                foreach group [sta::path_group_names] {
                    if {$group eq "unconstrained"} {
                        continue
                    }
                    set ends [find_timing_paths -path_group [list $group] -from $from -to $to -path_delay max \
                        -group_path_count 10000000 -endpoint_path_count 1]
                    foreach end $ends {
                        set end_name [get_full_name [$end pin]]
                        if {$group eq "path delay"} {
                            dict set bounded $end_name 1
                        } else {
                            dict set timed $end_name 1
                        }
                        set slack [expr {[$end slack] * 1e9}]
                        if {$worst eq "" || $slack < $worst} {
                            set worst $slack
                        }
                    }
                }
                set ignored 0
                if {[dict exists $reachable $to_name]} {
                    foreach end_name [dict keys [dict get $reachable $to_name]] {
                        if {![dict exists $timed $end_name] && ![dict exists $bounded $end_name]} {
                            incr ignored
                        }
                    }
                }

                # A pair is synchronous when both clocks come from the same source.
                set same_source [expr {[lsort [lmap pin [get_property $from sources] {get_full_name $pin}]] eq \
                    [lsort [lmap pin [get_property $to sources] {get_full_name $pin}]]}]
                if {[dict size $timed] > 0} {
                    set class [expr {$same_source ? "timed" : "unsafe"}]
                } elseif {[dict size $bounded] > 0 || $ignored > 0} {
                    set class user-ignored
                } else {
                    set class "no path"
                }
                if {$class eq "unsafe"} {
                    lappend failures "$mode $from_name -> $to_name is asynchronous, endpoints timed without an exception: [dict size $timed]"
                }
                puts [format "clock_review: %s %-22s %-13s %7d %9d %9d %10s" $mode "$from_name -> $to_name" $class \
                    [dict size $timed] [dict size $bounded] $ignored [expr {$worst eq "" ? "-" : [format %.3f $worst]}]]
            }
        }
    }
} on error {message} {
    fail $message
}

# verdict
foreach failure [lrange $failures 0 29] {
    puts "clock_review: $failure"
}
if {[llength $failures] > 0} {
    fail "[llength $failures] findings"
}
puts "clock_review: PASS"
