#!/usr/bin/env tclsh
# Pin tables from the LEF view

if {$argc > 0} {
    set lef_file [lindex $argv 0]
} elseif {[info exists ::env(PIN_LEF)]} {
    set lef_file $::env(PIN_LEF)
} else {
    set lef_file build/flow/views/tdi.lef
}

proc fail {message} {
    puts stderr "pin_table: $message"
    puts stderr "pin_table: FAIL"
    exit 1
}

if {[catch {open $lef_file} channel]} {
    fail "cannot read $lef_file"
}
puts stderr "pin_table: reading $lef_file"

# parse the macro's size, pins and obstructions
set width ""
set height ""
set pin ""
set use ""
set layer ""
set in_obs 0
set shapes {}
set obstructions {}
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {[regexp {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
        continue
    }
    if {[regexp {^PIN\s+(\S+)} $line -> pin]} {
        set use ""
        set layer ""
        continue
    }
    if {[regexp {^USE\s+(\S+)\s*;} $line -> use]} {
        continue
    }
    if {$line eq "OBS"} {
        set in_obs 1
        set pin ""
        continue
    }
    if {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
        continue
    }
    if {[string match "RECT*" $line]} {
        if {![regexp {^RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;$} $line -> x1 y1 x2 y2]} {
            fail "line $line_number: cannot read '$line'"
        }
        if {$layer eq ""} {
            fail "line $line_number: rectangle before any layer"
        }
        if {$in_obs} {
            lappend obstructions [list $layer $x1 $y1 $x2 $y2]
        } elseif {$pin ne ""} {
            lappend shapes [list $pin $use $layer $x1 $y1 $x2 $y2]
        }
        continue
    }
    if {[regexp {^(POLYGON|VIA)\b} $line]} {
        fail "line $line_number: shape kind not handled: '$line'"
    }
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
    if {$in_obs && $line eq "END"} {
        set in_obs 0
    }
}
close $channel

if {$width eq ""} {
    fail "no SIZE in $lef_file"
}
if {[llength $shapes] == 0} {
    fail "no pin shapes in $lef_file"
}

# sort signal pins by edge, and supply stripes by net
set tolerance 0.005
array set signal_shapes {}
array set supply_shapes {}
foreach shape $shapes {
    lassign $shape name use layer x1 y1 x2 y2
    if {$use eq "POWER" || $use eq "GROUND"} {
        lappend supply_shapes($name) [list $layer $x1 $y1 $x2 $y2]
        continue
    }
    if {[info exists signal_shapes($name)]} {
        fail "pin $name has more than one shape"
    }
    if {abs($y1) < $tolerance} {
        set edge south
        set position [expr {($x1 + $x2) / 2.0}]
    } elseif {abs($y2 - $height) < $tolerance} {
        set edge north
        set position [expr {($x1 + $x2) / 2.0}]
    } elseif {abs($x1) < $tolerance} {
        set edge west
        set position [expr {($y1 + $y2) / 2.0}]
    } elseif {abs($x2 - $width) < $tolerance} {
        set edge east
        set position [expr {($y1 + $y2) / 2.0}]
    } else {
        fail "pin $name is not on the die edge ($x1 $y1 $x2 $y2)"
    }
    set signal_shapes($name) [list $edge $layer $position]
}
puts stderr "pin_table: [array size signal_shapes] signal pins, [array size supply_shapes] supply nets"

# Group the bits of each port on one edge and layer, and start a new group where a bit lies more
# than 50 um from the rest, so that a stray bit gets a row of its own.
set split_gap 50.0
array set groups {}
foreach name [array names signal_shapes] {
    lassign $signal_shapes($name) edge layer position
    set port $name
    set bit ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> port bit
    lappend groups([list $edge $layer $port]) [list $position $bit]
}
set rows {}
foreach key [array names groups] {
    lassign $key edge layer port
    set members [lsort -real -index 0 $groups($key)]
    set run [list [lindex $members 0]]
    foreach member [lrange $members 1 end] {
        if {[lindex $member 0] - [lindex $run end 0] > $split_gap} {
            lappend rows [list $edge $layer $port $run]
            set run {}
        }
        lappend run $member
    }
    lappend rows [list $edge $layer $port $run]
}

# order rows along each edge, west and east first
set edge_order {west 0 east 1 south 2 north 3}
set sortable {}
foreach row $rows {
    lassign $row edge layer port run
    lappend sortable [list [dict get $edge_order $edge] [lindex $run 0 0] $row]
}

# bits of a run, as ranges
proc bit_text {port run} {
    if {[lindex $run 0 1] eq ""} {
        return "``$port``"
    }
    set bits [lsort -integer [lmap member $run {lindex $member 1}]]
    set ranges {}
    set first [lindex $bits 0]
    set last $first
    foreach bit [lrange $bits 1 end] {
        if {$bit == $last + 1} {
            set last $bit
            continue
        }
        lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
        set first $bit
        set last $bit
    }
    lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
    return "``$port\[[join [lreverse $ranges] ,]\]``"
}

# signal pin table
puts ".. list-table:: Signal pins (centres in um from the die's lower-left corner)"
puts "   :header-rows: 1"
puts "   :widths: 10 34 12 8 36"
puts ""
puts "   * - Edge"
puts "     - Port"
puts "     - Layer"
puts "     - Pins"
puts "     - Position"
set pin_count 0
foreach item [lsort -integer -index 0 [lsort -real -index 1 $sortable]] {
    lassign [lindex $item 2] edge layer port run
    set axis [expr {$edge in {south north} ? "x" : "y"}]
    set low [lindex $run 0 0]
    set high [lindex $run end 0]
    if {[llength $run] == 1} {
        set position [format "%s = %.2f" $axis $low]
    } else {
        set position [format "%s = %.2f to %.2f" $axis $low $high]
    }
    puts "   * - $edge"
    puts "     - [bit_text $port $run]"
    puts "     - $layer"
    puts "     - [llength $run]"
    puts "     - $position"
    incr pin_count [llength $run]
}
puts ""
puts stderr "pin_table: $pin_count signal pins in [llength $rows] rows"

# supply stripe table
puts ".. list-table:: Supply pins"
puts "   :header-rows: 1"
puts "   :widths: 10 14 10 12 12 42"
puts ""
puts "   * - Net"
puts "     - Layer"
puts "     - Stripes"
puts "     - Width"
puts "     - Pitch"
puts "     - Extent"
foreach net [lsort [array names supply_shapes]] {
    set stripes [lsort -real -index 1 $supply_shapes($net)]
    set layers [lsort -unique [lmap stripe $stripes {lindex $stripe 0}]]
    set widths [lsort -unique -real [lmap stripe $stripes {format %.2f [expr {[lindex $stripe 3] - [lindex $stripe 1]}]}]]
    set pitches {}
    for {set index 1} {$index < [llength $stripes]} {incr index} {
        lappend pitches [format %.2f [expr {[lindex $stripes $index 1] - [lindex $stripes $index-1 1]}]]
    }
    set pitches [lsort -unique -real $pitches]
    set x_low [lindex $stripes 0 1]
    set x_high [lindex $stripes end 3]
    set y_low [tcl::mathfunc::min {*}[lmap stripe $stripes {lindex $stripe 2}]]
    set y_high [tcl::mathfunc::max {*}[lmap stripe $stripes {lindex $stripe 4}]]
    puts "   * - ``$net``"
    puts "     - [join $layers ", "]"
    puts "     - [llength $stripes]"
    puts "     - [join $widths ", "] um"
    puts "     - [expr {[llength $pitches] ? "[join $pitches ", "] um" : "-"}]"
    puts "     - [format "x = %.2f to %.2f, y = %.2f to %.2f um" $x_low $x_high $y_low $y_high]"
}
puts ""

# blocked layers
puts ".. list-table:: Obstructions"
puts "   :header-rows: 1"
puts "   :widths: 20 80"
puts ""
puts "   * - Layers"
puts "     - Blocked area (um)"
set areas {}
foreach obstruction $obstructions {
    lassign $obstruction layer x1 y1 x2 y2
    dict lappend areas [format "%.2f, %.2f to %.2f, %.2f" $x1 $y1 $x2 $y2] $layer
}
dict for {area layers} $areas {
    puts "   * - [join $layers ", "]"
    puts "     - $area"
}
puts ""
puts stderr [format "pin_table: die %.2f x %.2f um, %d obstruction rectangles" $width $height [llength $obstructions]]
puts stderr "pin_table: PASS"
