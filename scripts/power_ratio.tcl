# Standard-cell power of the bench runs

proc fail {message} {
    puts "power_ratio: $message"
    puts "power_ratio: FAIL"
    exit 1
}

# Write the activity between two runs that stopped at the ends of a window. Verilator writes
# the same nets in the same order in both, so the files are compared line by line.
proc saif_difference {early late window} {
    set net_pattern {^(\s*\(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$}
    set early_lines [split [read_file $early] "\n"]
    set late_lines [split [read_file $late] "\n"]
    if {[llength $early_lines] != [llength $late_lines]} {
        error "$early and $late hold different nets"
    }
    set output {}
    set nets 0
    foreach early_line $early_lines late_line $late_lines {
        if {[regexp $net_pattern $late_line -> name t0 t1 tz tx tb tc]} {
            if {![regexp $net_pattern $early_line -> early_name e0 e1 ez ex eb ec] || $early_name ne $name} {
                error "$early and $late differ at $name"
            }
            lappend output [format "%s (T0 %s) (T1 %s) (TZ %s) (TX %s) (TB %s) (TC %s))" $name \
                [expr {$t0 - $e0}] [expr {$t1 - $e1}] [expr {$tz - $ez}] [expr {$tx - $ex}] [expr {$tb - $eb}] [expr {$tc - $ec}]]
            incr nets
        } elseif {[regexp {^\(DURATION (\d+)\)$} $late_line -> late_duration]} {
            if {![regexp {^\(DURATION (\d+)\)$} $early_line -> early_duration]} {
                error "$early has no duration"
            }
            set duration [expr {$late_duration - $early_duration}]
            lappend output "(DURATION $duration)"
        } elseif {$early_line eq $late_line} {
            lappend output $late_line
        } else {
            error "$early and $late differ at the line '$late_line'"
        }
    }
    if {$nets == 0 || ![info exists duration] || $duration <= 0} {
        error "no activity between $early and $late"
    }
    set handle [open $window w]
    puts $handle [join $output "\n"]
    close $handle
    return [list $nets $duration]
}

proc read_file {name} {
    set handle [open $name]
    set text [read $handle]
    close $handle
    return $text
}

set design $::env(POWER_DESIGN)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set work $::env(POWER_WORK)
set tests {workload quarter idle}
set limits {idle 0.15 quarter 0.40}
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

try {
    # typical Liberty of the cells and of the macros the design uses
    read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read_file $work/netlist.v]]]
    foreach macro $macros {
        read_liberty $sram_libs/${macro}_typ_1p20V_25C.lib
    }

    # design and parasitics
    if {[string match *.odb $design]} {
        read_db $design
        read_sdc constraints/tdi_func.sdc
        source $platform/setRC.tcl
        if {$spef ne ""} {
            read_spef $spef
            puts "power_ratio: database $design at the typical corner, parasitics from $spef"
            set basis "estimates from the typical Liberty of the cells and the macros"
        } else {
            estimate_parasitics -placement
            puts "power_ratio: database $design at the typical corner, parasitics estimated from placement"
            set basis "estimates from the typical Liberty of the cells and the macros, with wires estimated from placement"
        }
    } else {
        read_verilog $design
        link_design tdi
        read_sdc constraints/tdi_func.sdc
        puts "power_ratio: netlist $design at the typical corner, unplaced: no wires, no clock tree and no repair buffers"
        set basis "estimates from the typical Liberty of the cells and the macros, without wires"
    }

    # power of each window
    foreach test $tests {
        lassign [saif_difference $work/$test.from.saif $work/$test.to.saif $work/$test.window.saif] nets duration
        read_saif -scope tdi_tb/dut $work/$test.window.saif
        set origins {}
        with_output_to_variable annotation { report_activity_annotation }
        foreach line [split $annotation "\n"] {
            if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
                dict set origins $origin $count
            }
        }
        if {![dict exists $origins saif]} {
            error "no pin took its activity from $work/$test.window.saif"
        }
        set annotated [dict get $origins saif]
        set total [tcl::mathop::+ {*}[dict values $origins]]
        with_output_to_variable report { report_power -digits 5 }
        set groups {}
        foreach line [split $report "\n"] {
            if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s+[0-9.]+%)?\s*$} $line -> group internal switching leakage sum]} {
                foreach value [list $internal $switching $leakage $sum] {
                    if {![string is double -strict $value]} {
                        error "unreadable $group row in the power report: $line"
                    }
                }
                dict set groups $group [list $internal $switching $leakage $sum]
            }
        }
        foreach group {Sequential Combinational Clock Macro Pad Total} {
            if {![dict exists $groups $group]} {
                error "no $group row in the power report:\n$report"
            }
        }

        # split the standard cells, leakage apart
        set split {}
        set cell_leakage 0.0
        foreach {name group} {clock Clock registers Sequential logic Combinational} {
            lassign [dict get $groups $group] internal switching leakage
            dict set split $name [expr {$internal + $switching}]
            set cell_leakage [expr {$cell_leakage + $leakage}]
        }
        dict set split leakage $cell_leakage
        dict set split cells [tcl::mathop::+ {*}[dict values $split]]
        dict set split banks [lindex [dict get $groups Macro] 3]
        dict set split pads [lindex [dict get $groups Pad] 3]
        dict set split total [lindex [dict get $groups Total] 3]
        set unaccounted [expr {[dict get $split total] - [dict get $split cells] - [dict get $split banks] - [dict get $split pads]}]
        if {abs($unaccounted) > 1e-3 * [dict get $split total]} {
            error "the power report's groups do not add up to its total:\n$report"
        }
        dict set power $test $split
        puts [format "power_ratio: %-8s window %9.1f ns, %d of %d pins annotated" $test [expr {$duration / 1000.0}] $annotated $total]
        if {$annotated < 0.5 * $total} {
            error "only $annotated of $total pins took activity from the simulation"
        }
    }
} on error {message} {
    fail $message
}

# table of the three runs
puts "power_ratio: power in mW at the typical corner, $basis"
puts [format "power_ratio: %-8s %8s %9s %8s %8s %8s %8s %8s %8s" run clock registers logic leakage cells banks total cells/full]
set full [dict get $power workload cells]
foreach test $tests {
    set row [list $test]
    foreach name {clock registers logic leakage cells banks total} {
        lappend row [expr {[dict get $power $test $name] * 1e3}]
    }
    lappend row [expr {100 * [dict get $power $test cells] / $full}]
    puts [format "power_ratio: %-8s %8.3f %9.3f %8.3f %8.3f %8.3f %8.3f %8.3f %7.1f%%" {*}$row]
}

# ratios against full load
set failures 0
dict for {test limit} $limits {
    set ratio [expr {[dict get $power $test cells] / $full}]
    set verdict [expr {$ratio <= $limit ? "within" : "over"}]
    puts [format "power_ratio: %s/full %.1f%% of standard-cell power, %s the specification's limit of %.0f%%" $test [expr {100 * $ratio}] $verdict [expr {100 * $limit}]]
    if {$ratio > $limit} {
        incr failures
    }
}
if {$failures > 0} {
    fail "$failures ratios over their limits"
}
puts "power_ratio: PASS"
