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

# Targets of release 1.2, each with release 1.1's figure (run G) and the key under which the
# project's pending list (signoff/pending) holds it once three attempts have missed it. A missed
# target passes only while that list holds its key and the figure is no worse than release 1.1's.
set targets {
    latest_ns      {max 2.55  2.699  latency_target      "latest compute register, slow corner, extracted"}
    clock_mw       {max 8.6   10.744 clock_power_target  "clock network power, full load, typical"}
    cells_mw       {max 26.5  29.034 cell_power_target   "standard-cell power, full load, typical"}
    hold_cells     {max 1000  3419   hold_cell_target    "hold and shift-hold delay cells in the handed-off layout"}
    final_setup_ns {min -0.10 -0.397 final_setup_target  "setup at the final stage, before the ECO rounds"}
}
foreach name {LATENCY_LOG POWER_LOG FINAL_REPORT PENDING_LIST} {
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

# the project's own keys in the pending list: the first word of a line, without a colon
set pending {}
foreach line [split [read_file $::env(PENDING_LIST)] "\n"] {
    set key [lindex [regexp -inline {^\S+} $line] 0]
    if {$key ne "" && [string first : $key] < 0} {
        dict set pending $key 1
    }
}

# compare
set failed 0
set held 0
dict for {name target} $targets {
    lassign $target side bound previous key description
    set value [dict get $figures $name]
    set met [expr {$side eq "max" ? $value <= $bound : $value >= $bound}]
    set no_worse [expr {$side eq "max" ? $value <= $previous : $value >= $previous}]
    if {$met} {
        set verdict "met"
    } elseif {![dict exists $pending $key]} {
        set verdict "MISSED, not in the pending list"
        incr failed
    } elseif {!$no_worse} {
        set verdict "MISSED, pending as $key, and worse than release 1.1 ($previous)"
        incr failed
    } else {
        set verdict "missed, pending as $key, no worse than release 1.1 ($previous)"
        incr held
    }
    puts [format "release_targets: %-58s %10s  target %s %s  %s" $description $value \
        [expr {$side eq "max" ? "at most" : "at least"}] $bound $verdict]
}
if {$failed} {
    fail "$failed targets missed without a pending entry, or worse than release 1.1"
}
puts "release_targets: $held targets missed and pending, [expr {[dict size $targets] - $held}] met"
puts "release_targets: PASS"
