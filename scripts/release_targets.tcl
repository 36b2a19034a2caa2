# Release targets

proc fail {message} {
    puts "release_targets: $message"
    puts "release_targets: FAIL"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Targets of release 1.2, against release 1.1 (run G): latest register 2.699 ns, clock network
# 10.744 mW, standard cells 29.034 mW, 3,419 hold and shift-hold cells, final-stage setup -0.397 ns.
set targets {
    latest_ns      {max 2.55 "latest compute register, slow corner, extracted"}
    clock_mw       {max 8.6 "clock network power, full load, typical"}
    cells_mw       {max 26.5 "standard-cell power, full load, typical"}
    hold_cells     {max 1000 "hold and shift-hold delay cells in the handed-off layout"}
    final_setup_ns {min -0.10 "setup at the final stage, before the ECO rounds"}
}
foreach name {LATENCY_LOG POWER_LOG FINAL_REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}

# read the latest register from the clock latency check
set figures {}
set text [read_file $::env(LATENCY_LOG)]
if {![regexp {clock_latency: slow-corner maximum ([0-9.]+) ns at ([^,]+),} $text -> latest sink]} {
    fail "no slow-corner maximum in $::env(LATENCY_LOG)"
}
if {![regexp {clock_latency: PASS} $text]} {
    fail "the clock latency check in $::env(LATENCY_LOG) did not pass"
}
dict set figures latest_ns $latest
puts "release_targets: latest register $latest ns at $sink"

# read the full-load row of the power check
set text [read_file $::env(POWER_LOG)]
if {![regexp -line {^power_ratio: workload\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+} $text -> clock registers logic leakage cells]} {
    fail "no full-load power row in $::env(POWER_LOG)"
}
if {![regexp -line {^power_ratio: PASS$} $text]} {
    fail "the power check in $::env(POWER_LOG) did not pass"
}
dict set figures clock_mw $clock
dict set figures cells_mw $cells
puts "release_targets: full load, clock network $clock mW, standard cells $cells mW"

# count the hold delay cells by the names that the repair steps give them
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no database loaded"
}
set hold 0
set shift 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^shift_hold\d+$} $name]} {
        incr shift
    } elseif {[regexp {^(hold|hold_mend)\d+$} $name]} {
        incr hold
    }
}
dict set figures hold_cells [expr {$hold + $shift}]
puts "release_targets: $hold hold and $shift shift-hold delay cells"

# read the final stage's setup slack
set text [read_file $::env(FINAL_REPORT)]
if {![regexp -line {^slow\s+setup WNS\s+(-?[0-9.]+) ns} $text -> setup]} {
    fail "no slow setup row in $::env(FINAL_REPORT)"
}
dict set figures final_setup_ns $setup
puts "release_targets: final stage setup $setup ns"

# compare
set missed 0
dict for {name target} $targets {
    lassign $target side bound description
    set value [dict get $figures $name]
    set met [expr {$side eq "max" ? $value <= $bound : $value >= $bound}]
    puts [format "release_targets: %-58s %10s  target %s %s  %s" $description $value \
        [expr {$side eq "max" ? "at most" : "at least"}] $bound [expr {$met ? "met" : "MISSED"}]]
    incr missed [expr {!$met}]
}
if {$missed} {
    fail "$missed targets missed"
}
puts "release_targets: PASS"
