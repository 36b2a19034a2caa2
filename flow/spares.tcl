# Deveron-TDI spare cell groups

# Sourced by the global placement stage after the placer has run. The groups stand as fixed cells
# on their grid, and the legalization of the placement stage moves the logic cells under them.

# group contents, in their order along the row
set spare_cells {
    tielo0 sg13g2_tielo
    flop0 sg13g2_sdfrbpq_1
    tielo1 sg13g2_tielo
    flop1 sg13g2_sdfrbpq_1
    buf4 sg13g2_buf_4
    inv0 sg13g2_inv_1
    inv1 sg13g2_inv_1
    tielo2 sg13g2_tielo
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    xor2 sg13g2_xor2_1
    tielo3 sg13g2_tielo
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    mux2 sg13g2_mux2_1
    tiehi sg13g2_tiehi
}
# Each tie cell holds at most this many inputs, the library's fanout limit.
set spare_tie_loads 8

set db [ord::get_db]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set group_width 0
foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    dict set spare_masters $kind $master
    incr group_width [$master getWidth]
}

# Keep the groups off the banks' keep-outs and every fixed cell.
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set obstacles $keepouts
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc spare_overlaps {x0 y0 x1 y1} {
    global obstacles
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# Move a point that lies in a lane's keep-out out of it, by the shorter of two moves: to the
# middle of the nearest free band at its x, or sideways past the keep-out's west edge with room
# for half a group.
proc spare_free_point {x y half_width} {
    global keepouts block
    set core [$block getCoreArea]
    set covering {}
    set west ""
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1} {
            lappend covering [list $by0 $by1]
            if {$y >= $by0 && $y < $by1} {
                set west [expr {$bx0 - $half_width}]
            }
        }
    }
    if {$west eq ""} {
        return [list $x $y]
    }
    set bands {}
    set bottom [$core yMin]
    foreach span [lsort -integer -index 0 $covering] {
        lassign $span by0 by1
        if {$by0 > $bottom} {
            lappend bands [list $bottom $by0]
        }
        set bottom [expr {max($bottom, $by1)}]
    }
    if {$bottom < [$core yMax]} {
        lappend bands [list $bottom [$core yMax]]
    }
    set best [list [expr {$x - $west}] $west $y]
    foreach band $bands {
        lassign $band b0 b1
        set distance [expr {min(abs($y - $b0), abs($y - $b1))}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance $x [expr {($b0 + $b1) / 2}]]
        }
    }
    return [lrange $best 1 2]
}

# Find the free row place nearest to a point for a group of the given width.
proc spare_place {x y width} {
    global block site_dbu
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$dy > [ord::microns_to_dbu 120]} continue
        if {[$box xMax] - [$box xMin] < $width} continue
        set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site_dbu) * $site_dbu}]
        set found ""
        for {set step 0} {$step < 600 && $found eq ""} {incr step} {
            foreach direction {1 -1} {
                set x0 [expr {$start + $direction * $step * $site_dbu}]
                if {$x0 < [$box xMin] || $x0 + $width > [$box xMax]} continue
                if {![spare_overlaps $x0 [$box yMin] [expr {$x0 + $width}] [$box yMax]]} {
                    set found $x0
                    break
                }
            }
        }
        if {$found eq ""} continue
        set cost [expr {abs($found + $width / 2 - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $found]
        }
    }
    if {$best eq ""} {
        error "spares: no free place near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
    }
    return [lrange $best 1 2]
}

# Lay the grid over the core. A grid point in a lane's keep-out moves out of it, and a second
# group in the same place is dropped.
set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $::env(SPARE_COLUMNS)}]
set pitch_y [expr {double([$core dy]) / $::env(SPARE_ROWS)}]
set targets {}
for {set row_index 0} {$row_index < $::env(SPARE_ROWS)} {incr row_index} {
    for {set column 0} {$column < $::env(SPARE_COLUMNS)} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row_index + 0.5) * $pitch_y)}]
        lassign [spare_free_point $x $y [expr {$group_width / 2}]] x y
        if {[dict exists $targets [list $x $y]]} {
            puts "spares: group c${column}_r${row_index} falls on another group and is dropped"
            continue
        }
        dict set targets [list $x $y] "c${column}_r${row_index}"
    }
}

# Create, tie and fix each group.
set spare_report [open $build_dir/global/spares.txt w]
set group_count 0
dict for {point group} $targets {
    lassign $point x y
    lassign [spare_place $x $y $group_width] row x0
    set row_y [[$row getBBox] yMin]
    set inputs {}
    set ties {}
    set group_insts {}
    foreach {kind master_name} $spare_cells {
        set inst [odb::dbInst_create $block [dict get $spare_masters $kind] spare_${group}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $x0 $row_y
        $inst setPlacementStatus FIRM
        incr x0 [[dict get $spare_masters $kind] getWidth]
        if {[string match tielo* $kind]} {
            lappend ties $inst
        }
        lappend group_insts $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }

    # Hold every input low, clock and reset included, so the flip-flop stays in reset.
    if {[llength $inputs] > $spare_tie_loads * [llength $ties]} {
        error "spares: [llength $inputs] inputs in group $group for [llength $ties] tie cells"
    }
    set tie_index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block spare_${group}_low$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie_index * $spare_tie_loads}] [expr {($tie_index + 1) * $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr tie_index
    }

    lappend obstacles [list [expr {$x0 - $group_width}] $row_y $x0 [[$row getBBox] yMax]]
    puts $spare_report [format "%-8s at (%.2f, %.2f) um, grid point (%.2f, %.2f) um" $group \
        [ord::dbu_to_microns [expr {$x0 - $group_width}]] [ord::dbu_to_microns $row_y] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr group_count
}
close $spare_report
global_connect

# Keep the resizer off the groups once their supplies are joined, since global_connect skips a
# dont_touch cell. The tree builder stops on a flip-flop that is dont_touch, so the flip-flops
# are left free.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "spares: $group_count groups of [expr {[llength $spare_cells] / 2}] cells, [ord::dbu_to_microns $group_width] um wide"
