# Spare cell coverage

# Usage: SPARE_DB=... [SPARE_DISTANCE_UM=150] openroad -no_init -exit scripts/spare_coverage.tcl
# For each kind of spare cell, finds the logic cell farthest from the nearest group that holds the
# kind, measured between centers, and fails above the plan's distance.

proc fail {message} {
    puts "spare_coverage: $message"
    puts "spare_coverage: FAIL"
    exit 1
}

# group mix: kind, master, cells of the kind in a group
set mix {
    flop sg13g2_sdfrbpq_1 2
    buf4 sg13g2_buf_4 1
    inv sg13g2_inv_1 2
    nand2 sg13g2_nand2_1 1
    nor2 sg13g2_nor2_1 1
    xor2 sg13g2_xor2_1 1
    aoi21 sg13g2_a21oi_1 1
    oai21 sg13g2_o21ai_1 1
    mux2 sg13g2_mux2_1 1
    tielo sg13g2_tielo 4
    tiehi sg13g2_tiehi 1
}
set mix [dict create {*}[concat {*}[lmap {kind master count} $mix {list $kind [list $master $count]}]]]
set limit [expr {[info exists ::env(SPARE_DISTANCE_UM)] ? $::env(SPARE_DISTANCE_UM) : 150.0}]

if {![info exists ::env(SPARE_DB)] || ![file readable $::env(SPARE_DB)]} {
    fail "cannot read the database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : {(SPARE_DB unset)}}]"
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(SPARE_DB) holds no block"
}
puts "spare_coverage: $::env(SPARE_DB)"

# Sort the cells into spare groups and logic cells.
set groups {}
set logic {}
set strays {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set box [$inst getBBox]
    set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^spare_(c\d+_r\d+)_([a-z0-9]+)$} $name -> group kind]} {
        if {![dict exists $mix $kind]} {
            regsub {\d+$} $kind {} kind
        }
        if {![dict exists $mix $kind] || [lindex [dict get $mix $kind] 0] ne [$master getName]} {
            lappend strays $name
            continue
        }
        dict lappend groups $group [list $kind $box]
        continue
    }
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lappend logic [list $name {*}$center]
}
if {[llength $strays]} {
    fail "[llength $strays] spare-named cells outside the mix, such as [lindex $strays 0]"
}
if {![dict size $groups]} {
    fail "no spare groups"
}
if {![llength $logic]} {
    fail "no logic cells"
}

# Count the kinds and the full groups, and find each group's middle.
set counts {}
set centers {}
set holders {}
set incomplete {}
dict for {group cells} $groups {
    set x0 {}
    set y0 {}
    set x1 {}
    set y1 {}
    set held {}
    foreach cell $cells {
        lassign $cell kind box
        dict incr counts $kind
        dict incr held $kind
        lappend x0 [$box xMin]
        lappend y0 [$box yMin]
        lappend x1 [$box xMax]
        lappend y1 [$box yMax]
    }
    set center [list [expr {([tcl::mathfunc::min {*}$x0] + [tcl::mathfunc::max {*}$x1]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$y0] + [tcl::mathfunc::max {*}$y1]) / 2}]]
    dict set centers $group $center
    set full 1
    dict for {kind entry} $mix {
        if {[dict exists $held $kind]} {
            dict lappend holders $kind $group
        }
        if {![dict exists $held $kind] || [dict get $held $kind] != [lindex $entry 1]} {
            set full 0
        }
    }
    if {!$full} {
        lappend incomplete $group
    }
}
set functional 0
set report {}
dict for {kind entry} $mix {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    lappend report "$kind $count"
    if {![string match tie* $kind]} {
        incr functional $count
    }
}
puts "spare_coverage: [dict size $groups] groups, [llength $incomplete] without the full mix[expr {[llength $incomplete] ? " ([join [lrange $incomplete 0 4] {, }])" : ""}]"
puts "spare_coverage: cells by kind: [join $report {, }]"
puts [format "spare_coverage: %d spare gates and flip-flops beside %d logic cells (%.2f%%), tie cells aside" \
    $functional [llength $logic] [expr {100.0 * $functional / [llength $logic]}]]

# For each set of groups that holds a kind, the logic cell farthest from its nearest group.
set worst_overall 0.0
set failed {}
set judged {}
dict for {kind entry} $mix {
    if {![dict exists $holders $kind]} {
        lappend failed "no group holds $kind"
        continue
    }
    set set_key [lsort [dict get $holders $kind]]
    if {![dict exists $judged $set_key]} {
        set points [lmap group $set_key {dict get $centers $group}]
        set worst 0.0
        set worst_cell ""
        foreach cell $logic {
            lassign $cell name x y
            set nearest ""
            foreach point $points {
                set dx [expr {$x - [lindex $point 0]}]
                set dy [expr {$y - [lindex $point 1]}]
                set distance [expr {$dx * $dx + $dy * $dy}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_cell $name
            }
        }
        dict set judged $set_key [list [ord::dbu_to_microns [expr {round(sqrt($worst))}]] $worst_cell]
    }
    lassign [dict get $judged $set_key] distance cell
    puts [format "spare_coverage: %-6s largest distance %.1f um, from %s" $kind $distance $cell]
    set worst_overall [expr {max($worst_overall, $distance)}]
    if {$distance > $limit} {
        lappend failed [format "%s is %.1f um from %s" $kind $distance $cell]
    }
}
puts [format "spare_coverage: largest distance from a logic cell to a group holding each kind %.1f um (limit %.1f um)" \
    $worst_overall $limit]
if {[llength $incomplete]} {
    lappend failed "[llength $incomplete] groups without the full mix, such as [lindex $incomplete 0]"
}
if {[llength $failed]} {
    fail [join $failed "; "]
}
puts "spare_coverage: PASS"
