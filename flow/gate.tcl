# Deveron-TDI placement gate

source flow/session.tcl

# Open the placed database, or the one that GATE_DB names. Reading the constraints fails on a
# name that matches nothing.
if {[info exists ::env(GATE_DB)]} {
    read_db $::env(GATE_DB)
    read_constraints $::env(SDC_FILE)
} else {
    open_stage place
}
set block [ord::get_db_block]
set failures {}
file mkdir $build_dir/gate

# Unconstrained endpoints and clocking faults. An endpoint whose only data comes from an
# asynchronous input is bounded by that input's set_max_delay, which check_setup does not count.
tee -variable setup_messages {check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks}
tee -variable setup_messages -append {check_setup -verbose -unconstrained_endpoints}
# The spare flip-flops have their clocks tied low on purpose, so their clock pins are counted apart.
set bounded {}
set unclocked 0
set spares 0
foreach line [split [string trim $setup_messages] "\n"] {
    set name [string trim $line]
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $name -> count]} {
        incr unclocked $count
        continue
    }
    if {[regexp {^(spare_[^/]+)/CLK$} $name -> spare_name]} {
        set spare [$block findInst $spare_name]
        set clock_net [expr {$spare eq "NULL" ? "NULL" : [[$spare findITerm CLK] getNet]}]
        if {$clock_net ne "NULL" && [$clock_net getFirstOutput] ne "NULL"
                && [string match sg13g2_tie* [[[[$clock_net getFirstOutput] getInst] getMaster] getName]]} {
            incr spares
            continue
        }
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1} {
        set ends [find_timing_paths -to $pins -path_delay max]
        if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
            lappend bounded $name
            continue
        }
    }
    lappend failures "check_setup: $name"
}
if {$unclocked != $spares} {
    lappend failures "check_setup: $unclocked unclocked register pins, of which $spares are spare flip-flops"
}
puts "gate: check_setup done, [llength $bounded] endpoints bounded by set_max_delay alone, $spares spare flip-flops with tied clocks"

# Macros must be placed and fixed, unrotated or mirrored about x, on the manufacturing grid,
# inside the core and clear of one another.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "$name has orientation [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name at ($x, $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "gate: [llength $macros] macros checked"

# legal cell placement
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# Every supply pin must sit on its own net, and each supply net must hang together.
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        } elseif {[$net getSigType] ne $type} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
foreach net {VDD VSS} {
    tee -variable grid_messages [list check_power_grid -net $net -error_file $build_dir/gate/$net.errors]
    if {[regexp {(?i)unconnected|not connected|floating} $grid_messages]} {
        lappend failures "$net: [string trim $grid_messages]"
    }
}
puts "gate: $supply_pins supply pins checked"

# report
set report [open $build_dir/gate/report.txt w]
foreach failure $failures {
    puts $report "FAIL $failure"
}
foreach pin $bounded {
    puts $report "NOTE $pin is bounded by set_max_delay alone"
}
puts $report "[llength $failures] failures"
close $report
if {[llength $failures]} {
    puts "gate: [llength $failures] failures, see $build_dir/gate/report.txt"
    exit 1
}
puts "gate: passed"
