# Endpoint slacks of one mode on the hand-off netlist

proc fail {message} {
    puts "view_timing: $message"
    puts "view_timing: FAIL"
    exit 1
}

set netlist $::env(VIEW_NETLIST)
set spef $::env(VIEW_SPEF)
set sdc $::env(VIEW_SDC)
set facts_file $::env(VIEW_FACTS)
set standalone [expr {$::env(VIEW_STANDALONE) eq "1"}]

# Refuse anything in a stand-alone SDC that a plain SDC reader would have to evaluate: a
# variable, a script, or a command that is not a constraint or an object query.
proc check_plain {sdc} {
    set allowed {
        set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense
        set_clock_gating_check set_input_delay set_output_delay set_input_transition
        set_driving_cell set_drive set_load set_fanout_load set_max_fanout set_max_transition
        set_max_capacitance set_min_capacitance set_case_analysis set_logic_zero set_logic_one
        set_logic_dc set_disable_timing set_false_path set_multicycle_path set_max_delay
        set_min_delay group_path set_data_check set_timing_derate set_max_time_borrow
        set_min_pulse_width set_ideal_network set_ideal_latency set_ideal_transition
        set_operating_conditions set_wire_load_model set_wire_load_mode set_resistance set_max_area
    }
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells current_design}
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    set command ""
    set number 0
    set count 0
    foreach line $lines {
        incr number
        if {$command eq ""} {
            set start $number
        }
        append command $line \n
        if {![info complete $command] || [regexp {\\\n$} $command]} continue
        set text [string trim $command]
        set command ""
        if {$text eq "" || [string index $text 0] eq "#"} continue
        regsub {;\s*#[^\n]*$} $text "" text
        if {$text eq "set sdc_version 2.1"} continue
        set word [lindex [split $text] 0]
        if {$word ni $allowed} {
            fail "$sdc line $start: $word is not a plain constraint"
        }
        set bare $text
        while {[regsub -all {\{[^{}]*\}} $bare "" bare]} {}
        if {[string first "\$" $bare] >= 0} {
            fail "$sdc line $start: unresolved variable in $word"
        }
        foreach {match name} [regexp -all -inline {\[([A-Za-z_]\w*)} $bare] {
            if {$name ni $queries} {
                fail "$sdc line $start: unresolved command $name in $word"
            }
        }
        incr count
    }
    if {$command ne ""} {
        fail "$sdc line $start: incomplete command"
    }
    puts "view_timing: $sdc holds $count plain constraint commands"
}

# design
foreach file [concat $netlist $spef $sdc $::env(VIEW_LIBS)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {[info commands read_lef] ne ""} {
    foreach lef $::env(VIEW_LEFS) {
        read_lef $lef
    }
}
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_verilog $netlist
link_design tdi
read_spef $spef
puts "view_timing: read $netlist and $spef"

# constraints
if {$standalone} {
    check_plain $sdc
} else {
    set ::clock_tree_built 1
}
puts "view_timing: reading $sdc"
read_sdc $sdc
puts "view_timing: read $sdc"
if {$standalone && [namespace exists ::clock_arrival]} {
    fail "$sdc loaded the sign-off helper"
}

# Keep the worst slack of every timed endpoint over all path groups.
set facts [open $facts_file w]
foreach side {max min} check {setup hold} {
    set slacks {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set pin [get_full_name [[$end vertex] pin]]
        set slack [$end slack]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    dict for {pin slack} $slacks {
        puts $facts [format "%s\t%s\t%.6f" $check $pin [expr {$slack * 1e9}]]
    }
    puts "view_timing: [dict size $slacks] timed $check endpoints"
}
close $facts
puts "view_timing: wrote $facts_file"
