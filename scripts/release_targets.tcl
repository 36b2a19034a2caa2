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

# Targets of release 1.3, each with release 1.2's figure (run M, as these scripts measure it) and
# the key under which the project's pending list (signoff/pending) holds it once three attempts
# have missed it. A missed target passes only while that list holds its key and the figure is no
# worse than release 1.2's, with the leakage of the spare and decap cells allowed on top of the
# standard-cell power. Cell area counts the placed cells without the spare, decap and filler cells,
# and may grow 1% over release 1.2's. Decap capacitance may fall short of its plan by less than one
# cell, where insert_decap stops. The final stage's setup may also miss where a run record has a
# section, named after the record file, that gives the cause.
set targets {
    latest_ns      {max 2.55   2.488  latency_target      "latest compute register, slow corner, extracted"}
    clock_mw       {max 8.6    9.204  clock_power_target  "clock network power, full load, typical"}
    cells_mw       {max 26.5   27.419 cell_power_target   "standard-cell power, full load, typical"}
    hold_cells     {max 1000   2341   hold_cell_target    "hold and shift-hold delay cells in the handed-off layout"}
    final_setup_ns {min -0.10  -0.096 final_setup_target  "setup at the final stage, before the ECO rounds"
        runs/r14_spares.rst "Final-stage setup"}
    base_area_um2  {max 845556 837184 base_area_target    "cell area without spare and decap cells, um2"}
    decap_pf       {min 199.9  0      decap_target        "decap capacitance, typical, pF"}
}
foreach name {LATENCY_LOG POWER_LOG FINAL_REPORT PENDING_LIST TYPICAL_LIB DECAP_CELLS} {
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

# Add up the cell areas, and the decap capacitance and the spare and decap leakage at typical.
set liberty [read_file $::env(TYPICAL_LIB)]
proc leakage_nw {master} {
    global liberty leakages
    if {![dict exists $leakages $master]} {
        set pattern [string map [list MASTER $master] {cell \("?MASTER"?\) \x7b[^\x7d]*cell_leakage_power : ([0-9.eE+-]+)}]
        if {![regexp $pattern $liberty -> picowatts]} {
            fail "no leakage of $master in $::env(TYPICAL_LIB)"
        }
        dict set leakages $master [expr {$picowatts / 1000.0}]
    }
    return [dict get $leakages $master]
}
set leakages {}
set decap_cells [dict create {*}$::env(DECAP_CELLS)]
set base_area 0.0
set spare_area 0.0
set decap_area 0.0
set decap_pf 0.0
set extra_nw 0.0
set spares 0
set decaps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[dict exists $decap_cells $name]} {
        set decap_area [expr {$decap_area + $area}]
        set decap_pf [expr {$decap_pf + [dict get $decap_cells $name] / 1000.0}]
        set extra_nw [expr {$extra_nw + [leakage_nw $name]}]
        incr decaps
    } elseif {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        set extra_nw [expr {$extra_nw + [leakage_nw $name]}]
        incr spares
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set base_area [expr {$base_area + $area}]
    }
}
dict set figures base_area_um2 [format %.0f $base_area]
dict set figures decap_pf [format %.1f $decap_pf]
puts [format "release_targets: cell area %.0f um2 without and %.0f um2 with the %d spare cells; %d decap cells, %.0f um2" \
    $base_area [expr {$base_area + $spare_area}] $spares $decaps $decap_area]
puts [format "release_targets: spare and decap leakage at typical %.4f mW, allowed on the standard-cell power" \
    [expr {$extra_nw / 1e6}]]
set allowances [dict create cells_mw [expr {$extra_nw / 1e6}]]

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
    lassign $target side bound previous key description record section
    set value [dict get $figures $name]
    set met [expr {$side eq "max" ? $value <= $bound : $value >= $bound}]
    if {[dict exists $allowances $name]} {
        set previous [format %.3f [expr {$previous + [dict get $allowances $name]}]]
    }
    set no_worse [expr {$side eq "max" ? $value <= $previous : $value >= $previous}]
    set cause 0
    if {$record ne "" && [file readable $record]} {
        set cause [regexp -line "^[string map {- \\-} $section]\n-{[string length $section]}$" [read_file $record]]
    }
    if {$met} {
        set verdict "met"
    } elseif {![dict exists $pending $key] && $cause} {
        set verdict "missed, cause in $record ($section)"
        incr held
    } elseif {![dict exists $pending $key]} {
        set verdict "MISSED, not in the pending list"
        incr failed
    } elseif {!$no_worse} {
        set verdict "MISSED, pending as $key, and worse than release 1.2 ($previous)"
        incr failed
    } else {
        set verdict "missed, pending as $key, no worse than release 1.2 ($previous)"
        incr held
    }
    puts [format "release_targets: %-58s %10s  target %s %s  %s" $description $value \
        [expr {$side eq "max" ? "at most" : "at least"}] $bound $verdict]
}
if {$failed} {
    fail "$failed targets missed without a pending entry, or worse than release 1.2"
}
puts "release_targets: $held targets missed and pending, [expr {[dict size $targets] - $held}] met"
puts "release_targets: PASS"
