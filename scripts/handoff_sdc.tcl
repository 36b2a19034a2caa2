# Deveron-TDI stand-alone hand-off constraints

source flow/session.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(CORNERS)
set view_dir $build_dir/views
set sdc_file constraints/tdi_$mode.sdc
set output_file $view_dir/tdi_$mode.sdc

# Read the handed-off layout with the extraction that the views stage wrote, so that the mean
# clock arrival, and with it the reference register, is picked on the same parasitics as in sign-off.
read_db $build_dir/$::env(HANDOFF_STAGE)/tdi.odb
read_spef $view_dir/tdi_$corner.spef
set ::clock_tree_built 1

# record constraint commands
set recorded {}
set constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_clock_gating_check
    set_input_delay set_output_delay set_input_transition set_driving_cell set_drive set_load
    set_fanout_load set_max_fanout set_max_transition set_max_capacitance set_min_capacitance
    set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing
    set_false_path set_multicycle_path set_max_delay set_min_delay group_path set_data_check
    set_timing_derate set_max_time_borrow set_min_pulse_width set_ideal_network set_ideal_latency
    set_ideal_transition set_operating_conditions set_wire_load_model set_wire_load_mode
    set_resistance set_max_area set_units
}
foreach command $constraint_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::recorded_$command
    proc ::$command {args} [format {
        set frame [info frame -1]
        set file [expr {[dict exists $frame file] ? [file normalize [dict get $frame file]] : ""}]
        set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
        lappend ::recorded [list %1$s $args $file $line]
        set call [linsert $args 0 ::recorded_%1$s]
        uplevel 1 $call
    } $command]
}

# read the project constraints
puts "views: reading $sdc_file for mode $mode at the $corner corner"
tee -variable messages [list source $sdc_file]
if {[regexp -all {(?i)\[?warning} $messages]} {
    error "$sdc_file gave warnings: $messages"
}
puts "views: recorded [llength $recorded] constraint commands"

# Write one object collection as a query on exact names. A name with a brace or a backslash
# would need quoting that other readers handle differently, so it stops the stage.
proc object_query {objects} {
    set kinds {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks LibertyCell get_lib_cells}
    set kind ""
    set names {}
    foreach object $objects {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type] || ![dict exists $kinds $type]} {
            return ""
        }
        if {$kind ne "" && $kind ne $type} {
            error "mixed object types in one argument: $objects"
        }
        set kind $type
        set name [expr {$type in {Clock LibertyCell} ? [get_name $object] : [get_full_name $object]}]
        if {[regexp {[{}\\\s]} $name]} {
            error "object name that can't be written plainly: $name"
        }
        lappend names $name
    }
    set lines {}
    set line ""
    foreach name [lsort -dictionary $names] {
        if {$line ne "" && [string length $line] + [string length $name] > 84} {
            lappend lines $line
            set line ""
        }
        append line [expr {$line eq "" ? "" : " "}] $name
    }
    lappend lines $line
    return "\[[dict get $kinds $kind] {[join $lines " \\\n        "]}\]"
}

proc argument_text {word} {
    if {![catch {llength $word} count] && $count > 0 && [set query [object_query $word]] ne ""} {
        return $query
    }
    if {$word eq [current_design]} {
        return {[current_design]}
    }
    if {[regexp {^[-\w.:/]+$} $word]} {
        return $word
    }
    return "{$word}"
}

# Start a long or multi-line object query on a line of its own.
proc command_text {command arguments} {
    set text $command
    set width [string length $text]
    foreach word $arguments {
        set piece [argument_text $word]
        set first [lindex [split $piece \n] 0]
        if {[string index $piece 0] eq "\[" && ([string first \n $piece] >= 0 || $width + [string length $first] > 96)} {
            append text " \\\n    " $piece
        } else {
            append text " " $piece
        }
        set width [string length [lindex [split $text \n] end]]
    }
    return $text
}

# comment blocks of the project constraints
proc file_lines {file} {
    if {![info exists ::file_cache($file)]} {
        set channel [open $file]
        set ::file_cache($file) [split [read $channel] \n]
        close $channel
    }
    return $::file_cache($file)
}

proc is_comment {text} {
    string match "#*" [string trim $text]
}

# The comment that opens the paragraph around a line, and the comment right above the line.
proc comments_at {file line} {
    if {$file eq "" || $line < 1} {
        return {{} {} {}}
    }
    set lines [file_lines $file]
    set index [expr {$line - 1}]
    set above {}
    for {set row [expr {$index - 1}]} {$row >= 0 && [is_comment [lindex $lines $row]]} {incr row -1} {
        set above [linsert $above 0 [string trim [lindex $lines $row]]]
    }
    set start $index
    while {$start > 0 && [string trim [lindex $lines [expr {$start - 1}]]] ne ""} {
        incr start -1
    }
    set label {}
    for {set row $start} {$row < $index && [is_comment [lindex $lines $row]]} {incr row} {
        lappend label [string trim [lindex $lines $row]]
    }
    set trailing ""
    regexp {;\s*(#.*)$} [lindex $lines $index] -> trailing
    return [list $label $above $trailing]
}

# List the reference register of each clock with the mean that it stands for, because the
# register is picked on this layout and this corner only.
set references {}
foreach entry $recorded {
    set arguments [lindex $entry 1]
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0} {
        set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
        dict set references $clock [get_full_name [lindex $arguments [expr {$at + 1}]]]
    }
}
set reference_note {}
if {[dict size $references]} {
    lappend reference_note "# Port budgets count from the mean clock arrival at the registers. Each delay below names the"
    lappend reference_note "# register clock pin nearest that mean as its -reference_pin, as picked at the $corner corner:"
    dict for {clock pin} $references {
        lappend reference_note [format "#   %-8s %-44s mean arrival %.3f ns" $clock $pin [mean_clock_arrival $clock]]
    }
}

# check units
if {abs([sta::unit_scale time] - 1e-9) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-12) > 1e-18} {
    error "session units are not ns and pF"
}

# write the stand-alone SDC
set channel [open $output_file w]
puts $channel "# Deveron-TDI [dict get {func functional shift {scan shift}} $mode] mode, stand-alone"
puts $channel ""
puts $channel "# Resolved from $sdc_file on the $::env(HANDOFF_STAGE) database with its $corner extraction."
puts $channel "# Every value and object is written out, so no script or variable is needed to read it."
puts $channel "set sdc_version 2.1"
puts $channel "set_units -time ns -capacitance pF"
set last_label {}
set last_above {}
set noted 0
foreach entry $recorded {
    lassign $entry command arguments file line
    lassign [comments_at $file $line] label above trailing
    if {!$noted && [lsearch -exact $arguments -reference_pin] >= 0} {
        puts $channel "\n[join $reference_note \n]"
        set noted 1
        set last_label {}
    }
    if {$label ne $last_label} {
        puts $channel ""
        if {[llength $label]} {
            puts $channel [join $label \n]
        }
        set last_label $label
        set last_above $label
    }
    if {[llength $above] && $above ne $last_above} {
        puts $channel [join $above \n]
    }
    set last_above $above
    set text [command_text $command $arguments]
    if {$trailing ne ""} {
        append text " ;$trailing"
    }
    puts $channel $text
}
close $channel
puts "views: wrote $output_file"
