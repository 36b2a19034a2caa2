# Supply drop under the chip's straps

proc fail {message} {
    puts "ir_straps: $message"
    puts "ir_straps: FAIL"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Write a source at each strap height that lies on a stripe, and return the count.
proc write_sources {file stripes heights volts} {
    set handle [open $file w]
    set crossings 0
    foreach stripe $stripes {
        lassign $stripe x low high width
        set fed 0
        foreach y $heights {
            if {$y >= $low && $y <= $high} {
                puts $handle [format "%.3f,%.3f,%.3f,%s" $x $y $width $volts]
                incr fed
            }
        }
        if {$fed == 0} {
            close $handle
            fail [format "the stripe at x = %.2f um crosses no strap in %s" $x $file]
        }
        incr crossings $fed
    }
    close $handle
    return $crossings
}

# Solve a rail from a source file, and return the worst drop and where it is.
proc solve {rail volts sources voltages} {
    file delete $voltages
    analyze_power_grid -net $rail -vsrc $sources -voltage_file $voltages
    if {![file readable $voltages]} {
        fail "the solver wrote no voltages for $rail"
    }
    set handle [open $voltages]
    gets $handle
    set nodes 0
    set drop -1
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        if {![string is double -strict $voltage]} {
            close $handle
            fail "unreadable line in $voltages: $line"
        }
        incr nodes
        set here [expr {abs($volts - $voltage)}]
        if {$here > $drop} {
            set drop $here
            set place "$inst ($x, $y)"
        }
    }
    close $handle
    if {$nodes == 0} {
        fail "$voltages holds no node"
    }
    return [list $drop $place]
}

set started [clock seconds]
set database [setting IR_DATABASE build/flow/eco/tdi.odb]
set power [setting IR_POWER build/signoff/tdi/power/instances.tsv]
set pitches [setting IR_PITCHES {50 100 200}]
set promised [setting IR_PROMISED_UM 200]
set limit [setting IR_LIMIT_PERCENT 2.5]
set supply [setting IR_SUPPLY_V 1.2]
set work [setting IR_WORK build/checks/ir_straps]

try {
    # check settings and inputs
    foreach pitch $pitches {
        if {![string is double -strict $pitch] || $pitch <= 0} {
            fail "pitch '$pitch' in IR_PITCHES is not a positive number of um"
        }
    }
    set pitches [lsort -real -unique $pitches]
    if {[llength $pitches] == 0} {
        fail "IR_PITCHES lists no pitch"
    }
    set index [lsearch -real $pitches $promised]
    if {$index < 0} {
        fail "the promised pitch $promised um is not among the pitches ($pitches)"
    }
    set promised [lindex $pitches $index]
    foreach {name value} [list IR_LIMIT_PERCENT $limit IR_SUPPLY_V $supply] {
        if {![string is double -strict $value] || $value <= 0} {
            fail "$name '$value' is not a positive number"
        }
    }
    foreach file [list $database $power] {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
    file mkdir $work

    # read the database
    read_db $database
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {$block eq "NULL" || $block eq ""} {
        fail "$database holds no block"
    }
    puts "ir_straps: database $database, [llength [$block getInsts]] instances"

    # Set the sheet and via resistances of the kit's high-resistance extraction corner, which
    # sign-off's IR check also uses. The platform's technology LEF carries other values (for
    # example 1.37 ohm on Metal1 and 2 ohm per via).
    set resistances {
        Cont 22.0 Metal1 0.135 Via1 20.0 Metal2 0.103 Via2 20.0 Metal3 0.103 Via3 20.0
        Metal4 0.103 Via4 20.0 Metal5 0.103 TopVia1 4.0 TopMetal1 0.021 TopVia2 2.2 TopMetal2 0.0145
    }
    foreach {name ohms} $resistances {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} {
            fail "the technology has no layer $name"
        }
        $layer setResistance $ohms
    }

    # set the supply voltages
    set rails [list VDD $supply VSS 0]
    foreach {rail volts} $rails {
        if {[$block findNet $rail] eq "NULL"} {
            fail "the block has no net $rail"
        }
        set_pdnsim_net_voltage -net $rail -voltage $volts
    }

    # read instance power
    set handle [open $power]
    set header [split [gets $handle] \t]
    if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
        fail "$power does not begin with a header from instance to total_w"
    }
    set watts [dict create]
    set line_number 1
    while {[gets $handle line] >= 0} {
        incr line_number
        set fields [split $line \t]
        set value [lindex $fields end]
        if {[llength $fields] != [llength $header] || ![string is double -strict $value]} {
            fail "unreadable line $line_number of $power: $line"
        }
        dict set watts [lindex $fields 0] $value
    }
    close $handle

    # Match the table to the instances, with the escapes taken out of the names as the
    # table has them.
    set total 0.0
    set missing {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $watts $name]} {
            lappend missing $name
            continue
        }
        set value [dict get $watts $name]
        psm::set_inst_power $inst [sta::cmd_scene] $value
        set total [expr {$total + $value}]
        dict unset watts $name
    }
    if {[llength $missing] > 0} {
        fail "[llength $missing] instances have no power in $power, for example [lindex $missing 0]"
    }
    if {[dict size $watts] > 0} {
        fail "[dict size $watts] instances of $power are not in the database, for example [lindex [dict keys $watts] 0]"
    }
    puts [format "ir_straps: power %s, %.2f mW on %d instances" $power [expr {1e3 * $total}] [llength [$block getInsts]]]

    # find each rail's stripes
    foreach {rail volts} $rails {
        set stripes {}
        foreach port [[$block findNet $rail] getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] <= [$box getDX]} {
                        fail "$rail has a pin shape that is not a vertical TopMetal1 stripe"
                    }
                    lappend stripes [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
                        [microns [$box yMin]] [microns [$box yMax]] [microns [$box getDX]]]
                }
            }
        }
        if {[llength $stripes] == 0} {
            fail "$rail has no TopMetal1 stripes"
        }
        set stripes [lsort -real -index 0 $stripes]
        set low [tcl::mathfunc::max {*}[lmap stripe $stripes {lindex $stripe 1}]]
        set high [tcl::mathfunc::min {*}[lmap stripe $stripes {lindex $stripe 2}]]
        dict set rail_stripes $rail $stripes
        dict set rail_span $rail [list $low $high]
        puts [format "ir_straps: %s: %d TopMetal1 stripes, %.2f um wide, x = %.2f to %.2f um, all of them over y = %.2f to %.2f um" \
            $rail [llength $stripes] [lindex $stripes 0 3] [lindex $stripes 0 0] [lindex $stripes end 0] $low $high]
    }

    # Reject a pitch at which the straps can pass a stripe by.
    foreach {rail volts} $rails {
        lassign [dict get $rail_span $rail] low high
        foreach pitch $pitches {
            if {$pitch > $high - $low} {
                fail [format "at a pitch of %g um the straps can miss the %s stripes, which span only %.2f um" \
                    $pitch $rail [expr {$high - $low}]]
            }
        }
    }

    # Write the crossings of straps at each pitch with every stripe. Where the straps sit
    # against the block is the chip's choice, so four offsets from the stripes' lower end are
    # taken at each pitch.
    foreach {rail volts} $rails {
        lassign [dict get $rail_span $rail] low high
        foreach pitch $pitches {
            foreach fraction {0 0.25 0.5 0.75} {
                set offset [expr {$fraction * $pitch}]
                set heights {}
                for {set y [expr {$low + $offset}]} {$y <= $high} {set y [expr {$y + $pitch}]} {
                    lappend heights $y
                }
                set sources [file join $work [format "%s_%g_%g.vsrc" $rail $pitch $offset]]
                set crossings [write_sources $sources [dict get $rail_stripes $rail] $heights $volts]
                dict set cases $rail $pitch $offset [list $sources $crossings]
            }
        }
    }
    puts "ir_straps: crossings written for pitches of [join $pitches {, }] um"

    # solve each offset and keep the worst
    foreach {rail volts} $rails {
        foreach pitch $pitches {
            set worst_drop -1
            dict for {offset case} [dict get $cases $rail $pitch] {
                lassign $case sources crossings
                lassign [solve $rail $volts $sources [file join $work $rail.voltage.csv]] drop place
                puts [format "ir_straps: %s pitch %g um offset %g um: %d crossings, worst %.3f mV at %s" \
                    $rail $pitch $offset $crossings [expr {1e3 * $drop}] $place]
                set worst_drop [expr {max($worst_drop, $drop)}]
            }
            dict set result $rail $pitch $worst_drop
        }
    }

    # A pitch up to the stripes' span leaves at least one strap on each of them, and each
    # more strap only lowers the drop. So one strap per stripe, at its worst height, bounds
    # every such pitch. Five heights along the stripes are solved.
    foreach {rail volts} $rails {
        lassign [dict get $rail_span $rail] low high
        set worst_drop -1
        foreach fraction {0 0.25 0.5 0.75 1} {
            set y [expr {$low + $fraction * ($high - $low)}]
            set sources [file join $work [format "%s_single_%.2f.vsrc" $rail $y]]
            set crossings [write_sources $sources [dict get $rail_stripes $rail] [list $y] $volts]
            lassign [solve $rail $volts $sources [file join $work $rail.voltage.csv]] drop place
            puts [format "ir_straps: %s one strap at y = %.2f um: %d crossings, worst %.3f mV at %s" \
                $rail $y $crossings [expr {1e3 * $drop}] $place]
            set worst_drop [expr {max($worst_drop, $drop)}]
        }
        dict set single $rail $worst_drop
    }

    # print the worst drop at each pitch
    puts "ir_straps:"
    puts [format "ir_straps: %-20s %10s %8s %10s %8s" "pitch (um)" "VDD (mV)" "VDD (%)" "VSS (mV)" "VSS (%)"]
    foreach pitch [concat $pitches single] {
        set row [format "%-20s" [expr {$pitch eq "single" ? "one strap per stripe" : $pitch}]]
        foreach rail {VDD VSS} {
            set drop [expr {$pitch eq "single" ? [dict get $single $rail] : [dict get $result $rail $pitch]}]
            append row [format " %10.3f %8.3f" [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}]]
        }
        puts "ir_straps: $row"
    }
    puts "ir_straps:"

    # find the widest passing pitch
    foreach {rail volts} $rails {
        lassign [dict get $rail_span $rail] low high
        if {100.0 * [dict get $single $rail] / $supply <= $limit} {
            puts [format "ir_straps: %s: every pitch up to the stripes' span of %.2f um keeps the drop within %g%%" \
                $rail [expr {$high - $low}] $limit]
            continue
        }
        set widest ""
        foreach pitch $pitches {
            if {100.0 * [dict get $result $rail $pitch] / $supply > $limit} {
                break
            }
            set widest $pitch
        }
        if {$widest eq ""} {
            puts "ir_straps: $rail: no pitch in the list keeps the drop within $limit%"
        } else {
            puts "ir_straps: $rail: widest pitch in the list within $limit% is $widest um"
        }
    }

    # judge the promised pitch
    set failed 0
    foreach rail {VDD VSS} {
        set percent [expr {100.0 * [dict get $result $rail $promised] / $supply}]
        puts [format "ir_straps: %s at the promised pitch of %g um: %.3f%% of %g V, limit %g%%" $rail $promised $percent $supply $limit]
        if {$percent > $limit} {
            set failed 1
        }
    }
    puts "ir_straps: took [expr {[clock seconds] - $started}] s"
    if {$failed} {
        puts "ir_straps: FAIL"
        exit 1
    }
    puts "ir_straps: PASS"
} on error {message} {
    fail "stopped: $message"
}
