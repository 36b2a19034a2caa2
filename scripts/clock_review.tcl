# Clock network and clock interaction review

set started [clock seconds]

proc fail {message} {
    puts "clock_review: $message"
    puts "clock_review: FAIL"
    exit 1
}

proc env_or {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Clock loads on non-clock pins that are intended: name, clock, pin or port pattern, reason. A
# flagged load that matches no entry is a fault.
set intended_loads {}

# Clock pairs that a mode relates although they enter on separate ports: mode, clocks, reason
set related_clocks {
    {shift clk cfg_clk "the tester pulses both clocks in phase at the shift frequency"}
}

# Count and level span of one endpoint type
proc count_load {type level} {
    upvar counts counts levels levels
    dict incr counts $type
    set span [expr {[dict exists $levels $type] ? [dict get $levels $type] : [list $level $level]}]
    dict set levels $type [list [expr {min([lindex $span 0], $level)}] [expr {max([lindex $span 1], $level)}]]
}

# Record a clock that reaches a non-clock pin, with its answer
proc flag_load {mode clock kind name master level} {
    global intended_loads failures
    upvar counts counts levels levels
    count_load "flagged loads" $level
    foreach entry $intended_loads {
        lassign $entry entry_name entry_clock pattern reason
        if {[string match $entry_clock $clock] && [string match $pattern $name]} {
            puts "clock_review: $mode $clock reaches $kind $name ($master), intended as $entry_name: $reason"
            return
        }
    }
    puts "clock_review: $mode $clock reaches $kind $name ($master), fault"
    lappend failures "$mode $clock reaches $kind $name, which no intended load answers"
}

# Find the file, line and comment of the SDC command that sets an exception
proc record_exception {command arguments} {
    global exceptions
    set file ""
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
            set file [dict get $frame file]
            set line [dict get $frame line]
            break
        }
    }
    set entry [dict create command $command from {} to {} flags {} value "" file "" line 0 reason "" name ""]
    while {[llength $arguments] > 0} {
        set arguments [lassign $arguments word]
        switch -- $word {
            -from - -to - -through - -group {
                set arguments [lassign $arguments value]
                dict set entry [string range $word 1 end] $value
            }
            -name {
                set arguments [lassign $arguments label]
            }
            default {
                if {[string index $word 0] eq "-"} {
                    dict lappend entry flags $word
                } else {
                    dict set entry value $word
                }
            }
        }
    }
    if {$file ne ""} {
        set handle [open $file]
        set lines [split [read $handle] \n]
        close $handle
        set text [string trim [lindex $lines $line-1]]
        dict set entry file [file tail $file]
        dict set entry line $line

        # take the trailing comment, or else the comment block above the command and its neighbors
        if {[regexp {;\s*#\s*(.*)$} $text -> comment]} {
            dict set entry reason $comment
        } else {
            set block {}
            for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
                set above [string trim [lindex $lines $index]]
                if {[string index $above 0] eq "#"} {
                    set block [linsert $block 0 [string trim [string range $above 1 end]]]
                } elseif {[llength $block] > 0 || $above eq "" || [string match "if *" $above]} {
                    break
                }
            }
            dict set entry reason [join $block " "]
        }
        if {[regexp {\-from\s+\$(\w+)} $text -> variable] || [regexp {\-to\s+\$(\w+)} $text -> variable]} {
            dict set entry name $variable
        }
    }
    if {[dict get $entry name] eq ""} {
        dict set entry name [expr {[info exists label] ? $label : "[dict get $entry file]:[dict get $entry line]"}]
    }
    lappend exceptions $entry
}

# Wrap the exception commands, so that every one the SDC sets is recorded. The tail call leaves
# no frame of the wrapper, because the tool reads the caller's frames to locate SDC errors.
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        record_exception COMMAND $args
        tailcall sdc_COMMAND {*}$args
    }]
}

# Capture clocks of a path end
proc capture_clocks {end} {
    set clock [get_property $end endpoint_clock]
    if {$clock ne "NULL" && $clock ne ""} {
        return [list [get_name $clock]]
    }
    set names {}
    set pin [get_property $end endpoint]
    if {![get_property $pin is_port]} {
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
            if {[get_property $clock_pin is_clock]} {
                foreach clock [get_property $clock_pin clocks] {
                    lappend names [get_name $clock]
                }
            }
        }
    }
    return [expr {[llength $names] ? [lsort -unique $names] : "none"}]
}

# Launch clock of a path end
proc launch_clock {end} {
    set clock [get_property $end startpoint_clock]
    return [expr {$clock ne "NULL" && $clock ne "" ? [get_name $clock] : "none"}]
}

set netlist [env_or NETLIST build/flow/views/tdi.v]
set top [env_or TOP tdi]
set sdc_files [env_or SDC "constraints/tdi_func.sdc constraints/tdi_shift.sdc"]
set spef [env_or SPEF ""]
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set failures {}
set masters {}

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
    # read the slow Liberty of the cells and of the macros the netlist uses
    foreach file [list $netlist {*}$sdc_files $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}$spef] {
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
    puts "clock_review: netlist $netlist, top $top, [llength $macros] macro views, parasitics [expr {$spef eq "" ? "none" : $spef}]"

    foreach sdc $sdc_files {
        set mode [regsub "^${top}_" [file rootname [file tail $sdc]] {}]

        # Link again for each mode, which drops every constraint of the one before. The SDC is
        # sourced rather than read, so that each exception keeps the file and line it came from.
        read_verilog $netlist
        link_design $top
        if {$spef ne ""} {
            read_spef $spef
        }
        set clock_tree_built 1
        set exceptions {}
        source $sdc

        # Quiet the search's warning that unrelated clocks share no period, which every crossing raises.
        suppress_msg 1010
        puts "clock_review: $mode constraints $sdc, [llength $exceptions] exceptions"
        set clocks [all_clocks]
        if {[llength $clocks] == 0} {
            fail "$sdc defines no clock"
        }
        set latches {}
        foreach cell [all_registers -level_sensitive -cells] {
            dict set latches [get_full_name $cell] 1
        }

        set visited {}

        # Walk each clock from its source to its endpoints, as in "Timing path analysis: clock
        # network and clock interaction", section 1 (clock network analysis)
        set reached {}
        set clock_sources {}
        foreach clock $clocks {
            set name [get_name $clock]
            set sources [get_property $clock sources]
            foreach source $sources {
                dict set clock_sources [get_full_name $source] $name
            }
            puts [format "clock_review: %s clock %s from %s, period %.3f ns" $mode $name \
                [join [lmap source $sources {get_full_name $source}]] [get_property $clock period]]
            set counts {}
            set levels {}
            set tree {}
            set gates {}
            set frontier {}
            foreach source $sources {
                lappend frontier [list [get_nets [get_full_name $source]] 0 0 ""]
            }
            while {[llength $frontier] > 0} {
                set frontier [lassign $frontier item]
                lassign $item net level depth parent
                foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
                    flag_load $mode $name "output port" [get_full_name $port] port $level
                }
                foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                    dict set visited [get_full_name $pin] 1
                    set cell [get_cells -of_objects $pin]
                    set cell_name [get_full_name $cell]
                    set master [get_lib_cells -of_objects $cell]
                    set master_name [get_name $master]
                    set outputs [get_pins -of_objects $cell -filter "direction==output"]
                    set port [get_lib_pins $master_name/[get_property $pin lib_pin_name]]
                    if {![dict exists $masters $master_name]} {
                        set kinds {}
                        foreach lib_pin [get_lib_pins $master_name/*] {
                            if {[get_property $lib_pin is_register_clock]} {
                                dict set kinds register 1
                            } elseif {[get_property $lib_pin is_clock]} {
                                dict set kinds gate 1
                            }
                        }
                        dict set masters $master_name $kinds
                    }
                    set kinds [dict get $masters $master_name]

                    # antenna diodes load the net but have no function
                    if {[llength $outputs] == 0} {
                        continue
                    }

                    set follow 0
                    if {[get_property $master is_memory]} {
                        if {[get_property $port is_clock]} {
                            count_load "bank clock pins" $level
                            dict set reached [get_full_name $pin] $name
                        } else {
                            flag_load $mode $name "data pin" [get_full_name $pin] $master_name $level
                        }
                    } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                        set follow 1
                        set next [get_nets -quiet -of_objects [lindex $outputs 0]]
                        set driven [expr {$next ne "" && $next ne "NULL" && [llength [concat \
                            [get_pins -quiet -of_objects $next -filter "direction==input"] \
                            [get_ports -quiet -of_objects $next -filter "direction==output"]]] > 0}]
                        if {!$driven} {
                            # the clock tree's balancing loads drive nothing
                            set type "dummy loads"
                        } elseif {[string match *dlygate* $master_name]} {
                            set type "delay cells"
                        } elseif {[get_property $master is_inverter]} {
                            set type inverters
                        } else {
                            set type buffers
                        }
                        if {![dict exists $tree $cell_name]} {
                            count_load $type $level
                        }
                    } elseif {[get_property $port is_register_clock]} {
                        count_load [expr {[dict exists $latches $cell_name] ? "latches" : "flip-flops"}] $level
                        dict set reached [get_full_name $pin] $name
                    } elseif {[get_property $port is_clock]} {
                        set follow 1
                        if {![dict exists $gates $cell_name]} {
                            dict set gates $cell_name [list $level $depth $parent]
                        }
                    } else {
                        # A clock gate's enable, a register's reset or data, or logic. The walk goes
                        # on through logic, because the clock still reaches whatever lies behind it.
                        set roles {}
                        set edges [[lindex [$pin vertices] 0] in_edge_iterator]
                        while {[$edges has_next]} {
                            lappend roles [[$edges next] role]
                        }
                        $edges finish
                        if {[dict exists $kinds gate]} {
                            set kind "enable pin"
                        } elseif {"recovery" in $roles || "removal" in $roles} {
                            set kind "reset pin"
                        } elseif {[dict exists $kinds register]} {
                            set kind "data pin"
                        } else {
                            set kind "logic input"
                            set follow 1
                        }
                        flag_load $mode $name $kind [get_full_name $pin] $master_name $level
                    }

                    # follow the clock through buffers, gates and logic
                    if {$follow && ![dict exists $tree $cell_name]} {
                        dict set tree $cell_name $master_name
                        set next_depth $depth
                        set next_parent $parent
                        if {[dict exists $gates $cell_name]} {
                            incr next_depth
                            set next_parent $cell_name
                        }
                        foreach output $outputs {
                            set next [get_nets -quiet -of_objects $output]
                            if {$next ne "" && $next ne "NULL"} {
                                lappend frontier [list $next [expr {$level + 1}] $next_depth $next_parent]
                            }
                        }
                    }
                }
            }

            # A gate with no gate above it and gates below it is a root gate.
            set parents {}
            dict for {gate record} $gates {
                dict set parents [lindex $record 2] 1
            }
            set roots {}
            set local_depths {}
            dict for {gate record} $gates {
                lassign $record level depth
                if {$depth == 0 && [dict exists $parents $gate]} {
                    count_load "root gates" $level
                    lappend roots $gate
                } else {
                    count_load "local gates" $level
                    lappend local_depths $depth
                }
            }
            foreach type {"root gates" "local gates" buffers inverters "delay cells" "dummy loads" flip-flops "bank clock pins" latches "flagged loads"} {
                set count [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
                set span ""
                if {$count > 0} {
                    set span [format "  levels %d to %d" {*}[dict get $levels $type]]
                }
                if {$type eq "root gates" && $count > 0} {
                    append span "  [join $roots]"
                }
                if {$type eq "local gates" && $count > 0} {
                    append span [format "  behind %d to %d gates" [tcl::mathfunc::min {*}$local_depths] [tcl::mathfunc::max {*}$local_depths]]
                }
                puts [format "clock_review: %s %-8s %-16s %6d%s" $mode $name $type $count $span]
            }
        }

        # Check the walk against the pins at which the tool itself sees a clock.
        sta::worst_slack_cmd max
        set missed {}
        foreach pin [get_pins -hierarchical *] {
            if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] > 0 \
                && ![dict exists $visited [get_full_name $pin]]} {
                lappend missed [get_full_name $pin]
            }
        }
        puts "clock_review: $mode clocked pins that the walk missed: [llength $missed]"
        foreach pin [lrange $missed 0 9] {
            lappend failures "$mode the walk missed clocked pin $pin"
        }

        # register clock pins that no clock reaches
        set unclocked {}
        set spares 0
        foreach pin [all_registers -clock_pins] {
            if {[spare_flop [get_cells -of_objects $pin]]} {
                incr spares
            } elseif {![dict exists $reached [get_full_name $pin]]} {
                lappend unclocked [get_full_name $pin]
            }
        }
        puts "clock_review: $mode register clock pins reached by no clock: [llength $unclocked], spare flip-flops with tied clocks: $spares"
        foreach pin [lrange $unclocked 0 9] {
            lappend failures "$mode no clock reaches register clock pin $pin"
        }

        # launch clocks of the inputs, from the clock tags of their arrivals
        set launch_ports {}
        set unclocked_inputs {}
        foreach port [all_inputs] {
            set port_name [get_full_name $port]
            if {[dict exists $clock_sources $port_name]} {
                continue
            }
            set found {}
            foreach vertex [[sta::get_port_pin $port] vertices] {
                foreach edge {rise fall} {
                    set paths [$vertex path_iterator $edge max]
                    while {[$paths has_next]} {
                        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] clk_src} [[$paths next] tag] -> clock_name]} {
                            dict set found $clock_name 1
                        }
                    }
                    $paths finish
                }
            }
            foreach clock_name [dict keys $found] {
                dict lappend launch_ports $clock_name $port
            }
            if {[dict size $found] == 0} {
                lappend unclocked_inputs $port_name
            }
        }
        puts "clock_review: $mode inputs on no clock: [join [lsort $unclocked_inputs]]"

        # List the crossings by exception group, with their bounds
        set groups {}
        foreach entry $exceptions {
            dict lappend groups [dict get $entry name] $entry
        }
        set group_pairs {}
        puts [format "clock_review: %s %-18s %-8s %-8s %5s  %-30s %7s  %s" $mode group launch capture ends "setup bound" "worst" hold]
        dict for {group entries} $groups {
            set first [lindex $entries 0]
            set from [dict get $first from]
            set to [dict get $first to]
            set arguments {}
            if {$from ne ""} {
                lappend arguments -from $from
            }
            if {$to ne ""} {
                lappend arguments -to $to
            }
            set setup_bound "timed by the clocks"
            set hold_bound "timed"
            foreach entry $entries {
                set value [dict get $entry value]
                set flags [dict get $entry flags]
                switch -- [dict get $entry command] {
                    set_max_delay {
                        set setup_bound "max delay $value"
                        if {"-ignore_clock_latency" in $flags} {
                            append setup_bound ", no latency"
                        }
                    }
                    set_false_path {
                        if {"-hold" in $flags} {
                            set hold_bound "false path"
                        } elseif {"-setup" in $flags} {
                            set setup_bound "false path"
                        } else {
                            set setup_bound "false path"
                            set hold_bound "false path"
                        }
                    }
                    set_min_delay {
                        set hold_bound "min delay $value"
                    }
                    set_multicycle_path {
                        if {"-hold" in $flags} {
                            set hold_bound "multicycle $value"
                        } else {
                            set setup_bound "multicycle $value"
                        }
                    }
                }
                puts "clock_review: $mode $group: [dict get $entry command] at [dict get $entry file]:[dict get $entry line], [dict get $entry reason]"
            }
            if {[llength $arguments] == 0} {
                continue
            }
            set found {}
            foreach end [find_timing_paths {*}$arguments -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1] {
                set launch [launch_clock $end]
                foreach capture [capture_clocks $end] {
                    set key [list $launch $capture]
                    set slack [expr {[$end slack] * 1e9}]
                    set side [$end min_max]
                    dict set found $key $side [get_full_name [get_property $end endpoint]] 1
                    if {$side eq "max" && (![dict exists $found $key worst] || $slack < [dict get $found $key worst])} {
                        dict set found $key worst $slack
                    }
                    dict set group_pairs $key $group 1
                }
            }
            if {[dict size $found] == 0} {
                puts [format "clock_review: %s %-18s %-8s %-8s %5d  %-30s %7s  %s" $mode $group - - 0 $setup_bound - $hold_bound]
            }
            dict for {key record} $found {
                set setup_ends [expr {[dict exists $record max] ? [dict size [dict get $record max]] : 0}]
                set hold_ends [expr {[dict exists $record min] ? [dict size [dict get $record min]] : 0}]
                set hold [expr {$hold_ends > 0 ? "$hold_ends timed" : $hold_bound}]
                set worst [expr {[dict exists $record worst] ? [format %.3f [dict get $record worst]] : "-"}]
                puts [format "clock_review: %s %-18s %-8s %-8s %5d  %-30s %7s  %s" $mode $group {*}$key $setup_ends $setup_bound $worst $hold]
            }
        }

        # exceptions that can leave a reachable endpoint untimed
        set ignoring 0
        foreach entry $exceptions {
            set command [dict get $entry command]
            if {$command eq "set_clock_groups" || ($command eq "set_false_path" && "-hold" ni [dict get $entry flags])} {
                incr ignoring
            }
        }

        # Classify every clock pair as in section 2 (cross-clock-domain path analysis) of the same
        # document. A pair of unrelated clocks with a path that no exception bounds is unsafe.
        puts [format "clock_review: %s %-8s %-8s %-10s %6s %7s %7s %6s %8s  %s" $mode launch capture class timed bounded ignored hold "worst" exceptions]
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
                    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "direction==input"] {
                        if {[get_property $clock_pin is_clock]} {
                            foreach capture [get_property $clock_pin clocks] {
                                dict set reachable [get_name $capture] [get_full_name $end] 1
                            }
                        }
                    }
                }
            }

            foreach to $clocks {
                set to_name [get_name $to]
                set timed {}
                set bounded {}
                set hold {}
                set worst ""
                foreach end [find_timing_paths -from $from -to $to -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1] {
                    set end_name [get_full_name [get_property $end endpoint]]
                    if {[$end min_max] eq "min"} {
                        if {![$end is_path_delay]} {
                            dict set hold $end_name 1
                        }
                        continue
                    }
                    if {[$end is_path_delay]} {
                        dict set bounded $end_name 1
                    } else {
                        dict set timed $end_name 1
                    }
                    set slack [expr {[$end slack] * 1e9}]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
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

                # Clocks are related when they share their source, or when the mode relates them.
                set from_sources [lsort [lmap pin [get_property $from sources] {get_full_name $pin}]]
                set to_sources [lsort [lmap pin [get_property $to sources] {get_full_name $pin}]]
                set related [expr {$from_sources eq $to_sources}]
                foreach entry $related_clocks {
                    lassign $entry related_mode first second reason
                    if {$related_mode eq $mode && [lsort [list $first $second]] eq [lsort [list $from_name $to_name]]} {
                        if {[$from time rise] != [$to time rise] || [$from time fall] != [$to time fall] \
                            || [get_property $from period] != [get_property $to period]} {
                            lappend failures "$mode $from_name and $to_name are related because $reason, but their waveforms differ"
                        }
                        if {$from_name eq $first} {
                            puts "clock_review: $mode $first and $second are related, because $reason"
                        }
                        set related 1
                    }
                }

                set names [expr {[dict exists $group_pairs [list $from_name $to_name]] ? [dict keys [dict get $group_pairs [list $from_name $to_name]]] : {}}]
                if {[dict size $timed] + [dict size $bounded] + [dict size $hold] + $ignored == 0} {
                    set class "no path"
                } elseif {!$related && [dict size $timed] + [dict size $hold] > 0} {
                    set class unsafe
                    lappend failures "$mode $from_name -> $to_name is unsafe: the clocks are unrelated and [dict size $timed] setup and [dict size $hold] hold endpoints have no exception"
                } elseif {!$related && $ignored > 0 && $ignoring == 0} {
                    set class unsafe
                    lappend failures "$mode $from_name -> $to_name is unsafe: $ignored endpoints are not timed and no false path or clock group ignores them"
                } elseif {[dict size $timed] == 0} {
                    set class excepted
                } else {
                    set class timed
                }
                puts [format "clock_review: %s %-8s %-8s %-10s %6d %7d %7d %6d %8s  %s" $mode $from_name $to_name $class \
                    [dict size $timed] [dict size $bounded] $ignored [dict size $hold] \
                    [expr {$worst eq "" ? "-" : [format %.3f $worst]}] [expr {[llength $names] ? [join $names ", "] : "-"}]]
            }
        }
    }
} on error {message options} {
    puts [dict get $options -errorinfo]
    fail $message
}

# verdict
puts "clock_review: run time [expr {[clock seconds] - $started}] s"
foreach failure [lrange $failures 0 29] {
    puts "clock_review: $failure"
}
if {[llength $failures] > 0} {
    fail "[llength $failures] findings"
}
puts "clock_review: PASS"
