# Hand-off LEF, Liberty and netlist read-back

set failures 0
proc problem {message} {
    puts "view_check: $message"
    incr ::failures
}
proc fail {message} {
    puts "view_check: $message"
    puts "view_check: views FAIL"
    exit 1
}

set view_dir $::env(VIEW_DIR)
set lef_file $::env(VIEW_LEF)
set netlist $view_dir/tdi.v
set corners {slow typical fast}
foreach file [concat $netlist $lef_file [lmap corner $corners {set _ $view_dir/tdi_$corner.lib}] \
        $::env(VIEW_LEFS) $::env(VIEW_LIBS)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# netlist
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_verilog $netlist
link_design tdi
set netlist_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set netlist_ports [$bterm getName] [string tolower [$bterm getIoType]]
}
puts "view_check: $netlist holds [dict size $netlist_ports] signal ports"

# abstract
read_lef -library $lef_file
set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster tdi]
    if {$found ne "NULL" && $found ne ""} {
        set master $found
    }
}
if {$master eq ""} {
    fail "$lef_file holds no macro tdi"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "view_check: $lef_file: macro tdi, class [$master getType], $width um by $height um"

# Place each signal pin by the edge that its shape touches.
proc edge_of {box} {
    global master
    set edges {}
    if {[$box xMin] == 0} { lappend edges west }
    if {[$box xMax] == [$master getWidth]} { lappend edges east }
    if {[$box yMin] == 0} { lappend edges south }
    if {[$box yMax] == [$master getHeight]} { lappend edges north }
    return [expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}]
}

# The pixel stream enters on the west edge and the results leave on the east edge. Every other
# signal port is on the south edge. Pins on the west and east edges are on Metal3 and pins on
# the south edge on Metal2, as the pin placement puts them.
proc expected_edge {name} {
    if {[string match s_axis_* $name]} { return west }
    if {[string match m_axis_* $name]} { return east }
    return south
}
set edge_layer {west Metal3 east Metal3 south Metal2 north Metal2}
set expected_counts {west 35 east 35 south 97 north 0}

set lef_ports {}
set supplies {}
set placed {}
set supply_layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [edge_of $box]]
        }
    }
    if {$type in {POWER GROUND}} {
        dict set supplies $name $type
        foreach shape $shapes {
            dict incr supply_layers "$name [lindex $shape 0]"
            if {[lindex $shape 0] ne "TopMetal1"} {
                problem "supply pin $name has a shape on [lindex $shape 0], not TopMetal1"
            }
        }
        continue
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]
    if {[llength $shapes] != 1} {
        problem "pin $name has [llength $shapes] shapes"
        continue
    }
    lassign [lindex $shapes 0] layer edge
    dict lappend placed "$edge $layer" $name
    set want [expected_edge $name]
    if {$edge ne $want || $layer ne [dict get $edge_layer $want]} {
        problem "pin $name is on the $edge edge on $layer, not the $want edge on [dict get $edge_layer $want]"
    }
}

# report pins by edge and layer
puts "view_check: LEF signal pins by edge and layer"
dict for {key names} $placed {
    puts [format "view_check:   %-6s %-10s %4d" {*}$key [llength $names]]
}
foreach {edge count} $expected_counts {
    set found 0
    dict for {key names} $placed {
        if {[lindex $key 0] eq $edge} {
            incr found [llength $names]
        }
    }
    if {$found != $count} {
        problem "$found signal pins on the $edge edge, expected $count"
    }
}
puts "view_check: LEF supply pins"
dict for {key count} $supply_layers {
    puts [format "view_check:   %-6s %-10s %4d shapes" {*}$key $count]
}
if {[lsort [dict values $supplies]] ne {GROUND POWER}} {
    problem "the LEF needs one power and one ground pin"
}

# Keep TopMetal2 free for the chip, pins and obstructions alike.
set top_shapes 0
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
        }
    }
}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
}
puts "view_check: LEF shapes on TopMetal2: $top_shapes"
if {$top_shapes} {
    problem "the LEF has $top_shapes shapes on TopMetal2"
}

# timing views
set reference_arcs {}
foreach corner $corners {
    set file $view_dir/tdi_$corner.lib
    read_liberty $file
    set library [sta::find_liberty tdi_$corner]
    if {$library eq "NULL" || $library eq ""} {
        fail "$file holds no library tdi_$corner"
    }
    set cell [$library find_liberty_cell tdi]
    if {$cell eq "NULL" || $cell eq ""} {
        fail "$file holds no cell tdi"
    }

    # ports, with buses split into bits
    set liberty_ports {}
    set liberty_supplies {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} {
            lappend liberty_supplies [$port name]
            continue
        }
        if {[$port is_bus] || [$port is_bundle]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set liberty_ports [$member name] [sta::liberty_port_direction $member]
            }
            $members finish
        } else {
            dict set liberty_ports [$port name] [sta::liberty_port_direction $port]
        }
    }
    $iterator finish

    # arcs by type
    set arcs {}
    set arc_keys {}
    set timed_ports {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set to [$arc_set to]
        set role [$arc_set role]
        set from_name [expr {$from eq "NULL" ? "-" : [$from name]}]
        dict incr arcs $role
        lappend arc_keys "$role $from_name [$to name]"
        dict set timed_ports [$to name] 1
    }
    set summary [lmap {role count} $arcs {set _ "$role $count"}]
    set signal_count [llength [lmap name [dict keys $liberty_ports] {
        if {[dict exists $supplies $name]} continue
        set name
    }]]
    set supply_names [expr {[llength $liberty_supplies] ? [lsort $liberty_supplies] : "none"}]
    puts "view_check: $file: $signal_count signal pins, supply pins $supply_names,\
        [llength $arc_keys] arc sets ([join $summary {, }])"
    set untimed [lsort -dictionary [lmap name [dict keys $liberty_ports] {
        if {[dict exists $timed_ports $name]} continue
        set name
    }]]
    puts "view_check:   ports that no arc ends on: [join $untimed { }]"
    if {$reference_arcs eq ""} {
        set reference_arcs [lsort $arc_keys]
        set reference_corner $corner
    } elseif {[lsort $arc_keys] ne $reference_arcs} {
        problem "$file holds other arcs than tdi_$reference_corner.lib"
    }

    # Compare the ports of the three views, one direction each.
    foreach {name direction} $netlist_ports {
        if {![dict exists $liberty_ports $name]} {
            problem "port $name of the netlist is missing in $file"
        } elseif {[dict get $liberty_ports $name] ne $direction} {
            problem "port $name is $direction in the netlist but [dict get $liberty_ports $name] in $file"
        }
    }
    foreach name [dict keys $liberty_ports] {
        if {[dict exists $supplies $name]} {
            problem "supply pin $name is a plain [dict get $liberty_ports $name] pin in $file, not a pg_pin"
        } elseif {![dict exists $netlist_ports $name]} {
            problem "port $name of $file is missing in the netlist"
        }
    }
    if {[lsort $liberty_supplies] ne [lsort [dict keys $supplies]]} {
        problem "$file has the supply pins {$liberty_supplies}, the LEF {[dict keys $supplies]}"
    }
}
foreach {name direction} $netlist_ports {
    if {![dict exists $lef_ports $name]} {
        problem "port $name of the netlist is missing in the LEF"
    } elseif {[dict get $lef_ports $name] ne $direction} {
        problem "port $name is $direction in the netlist but [dict get $lef_ports $name] in the LEF"
    }
}
foreach name [dict keys $lef_ports] {
    if {![dict exists $netlist_ports $name]} {
        problem "pin $name of the LEF is missing in the netlist"
    }
}
puts "view_check: [dict size $netlist_ports] signal ports compared across netlist, LEF and three Liberty views"

if {$failures} {
    puts "view_check: $failures problems"
    puts "view_check: views FAIL"
    exit 1
}
puts "view_check: views PASS"
