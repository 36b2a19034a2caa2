# Deveron-TDI floorplan and scan check

# Read the placed database and the synthesized netlist, unless CHECK_DB or CHECK_NETLIST name others.
# The flow's settings come from the environment, as make check-floorplan sets it.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place/tdi.odb"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "build/flow/synth/tdi.v"}]
set failures 0
set held 0

# A miss listed in the pending list under floorplan_NAME is still printed as a failure, and only
# the unlisted ones fail the check.
set pending_list [expr {[info exists ::env(PENDING_LIST)] ? $::env(PENDING_LIST) : "signoff/pending"}]
set pending {}
set channel [open $pending_list]
foreach line [split [read $channel] "\n"] {
    set key [lindex [regexp -inline {^\S+} $line] 0]
    if {[string match floorplan_* $key]} {
        dict set pending $key 1
    }
}
close $channel

proc verdict {name ok detail} {
    global failures held pending
    if {$ok} {
        puts "PASS  $name: $detail"
    } elseif {[dict exists $pending floorplan_$name]} {
        puts "FAIL  $name: $detail (pending as floorplan_$name)"
        incr held
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# A spare flip-flop is named spare_* and has its clock pin held by a tie cell.
proc spare_flop {inst} {
    set clock [$inst findITerm CLK]
    if {![string match spare_* [$inst getName]] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    set driver [[$clock getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $database"

# masters and their areas
set areas {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        dict set areas [$master getName] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# Count the synthesized cells with every flip-flop taken as its scan twin, and the macros.
set text [read [open $netlist]]
set cell_area 0.0
set macro_area 0.0
foreach {match master} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\($} $text] {
    if {![dict exists $areas $master]} continue
    if {[regexp {^sg13g2_df} $master]} {
        set master [regsub {^sg13g2_} $master sg13g2_s]
    }
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        set macro_area [expr {$macro_area + [dict get $areas $master]}]
    } else {
        set cell_area [expr {$cell_area + [dict get $areas $master]}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 0.5}] \
    [format "%.2f %% of the core (cells %.0f um2 after scan replacement, macros %.0f um2), target %s %%" \
        $utilization $cell_area $macro_area $::env(CORE_UTILIZATION)]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect / $::env(DIE_ASPECT_RATIO) - 1.0) <= 0.01}] \
    [format "die %.2f x %.2f um, width to height %.4f" [microns [$die dx]] [microns [$die dy]] $aspect]

# macros: orientation, grid and keep-outs
set grid [$tech getManufacturingGrid]
set macros 0
set bad_orient {}
set off_grid {}
set uncovered {}
set under_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        lappend bad_orient "$name [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend off_grid $name
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set keepout [$blockage getBBox]
        if {[$keepout xMin] < [$box xMin] && [$keepout yMin] <= [$box yMin] &&
            [$keepout xMax] >= [$box xMax] && [$keepout yMax] >= [$box yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend uncovered $name
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
            lappend under_rows $name
            break
        }
    }
}
verdict macro_count [expr {$macros == 8}] "$macros macros"
verdict macro_orientation [expr {![llength $bad_orient]}] \
    [expr {[llength $bad_orient] ? "not R0 or MX: $bad_orient" : "all R0 or MX"}]
verdict macro_grid [expr {![llength $off_grid]}] \
    [expr {[llength $off_grid] ? "off the [microns $grid] um grid: $off_grid" : "all on the [microns $grid] um grid"}]
verdict keepouts [expr {![llength $uncovered] && ![llength $under_rows]}] \
    [expr {[llength $uncovered] || [llength $under_rows] ? "no keep-out around: $uncovered; rows under: $under_rows" : "every macro inside a placement blockage with a halo, no rows under any"}]

# pins on their sides
set sides {
    s_axis_* west  m_axis_* east  reg_* south  clk south  cfg_clk south  rst_n south
    cfg_rst_n south  test_mode south  scan_en south  scan_in* south  scan_out* south
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side ""
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    }
    set wanted none
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    if {$side ne $wanted} {
        lappend misplaced "$name on $side, wanted $wanted"
    }
    if {$name eq "clk"} {
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
        if {$offset > 0.02 * [$die dx]} {
            lappend misplaced [format "clk %.1f um from the middle of the south edge" [microns $offset]]
        }
    }
}
verdict pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join $misplaced "; "] : "$signal_pins signal pins on their edges, clk at the middle of the south edge"}]

# routing and supply layers
set signal_top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set supply_top [$tech findLayer $::env(MAX_SUPPLY_LAYER)]
set layer_faults {}
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    lappend layer_faults "signal routing ends at $::env(MAX_ROUTING_LAYER), not Metal5"
}
if {$::env(MAX_SUPPLY_LAYER) ne "TopMetal1"} {
    lappend layer_faults "supply ends at $::env(MAX_SUPPLY_LAYER), not TopMetal1"
}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply && [$layer getName] ne $::env(MAX_SUPPLY_LAYER)} {
                lappend layer_faults "supply pin [$bterm getName] on [$layer getName]"
            } elseif {!$supply && [$layer getRoutingLevel] > [$signal_top getRoutingLevel]} {
                lappend layer_faults "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > [$supply_top getRoutingLevel]} {
                lappend layer_faults "[$net getName] has a shape on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}
verdict layers [expr {![llength $layer_faults]}] \
    [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 9] "; "] : "signals up to $::env(MAX_ROUTING_LAYER), supply up to $::env(MAX_SUPPLY_LAYER), nothing on TopMetal2"}]

# scan flip-flops
set scan 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain [$inst getName]
    }
}
verdict scan_flops [expr {$scan > 0 && ![llength $plain]}] \
    [expr {[llength $plain] ? "[llength $plain] flip-flops without scan, such as [lindex $plain 0]" : "$scan scan flip-flops, none without scan"}]

# Walk back from a clock pin through buffers and clock gates to the clock port.
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

# Follow a net through buffers, delay cells and inverters, which placement, the clock tree,
# hold repair and the router add, to the input pins and scan output ports it reaches. Antenna
# diodes and other loads end the walk.
proc reached_pins {net} {
    set pins {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend pins [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate\w*|inv)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend frontier [$output getNet]
                    }
                }
            } else {
                lappend pins [list pin $iterm]
            }
        }
    }
    return $pins
}

# Keep the chain loads of a net: scan inputs of flip-flops, data inputs of latches and scan
# output ports, each as {kind object}.
proc chain_loads {net} {
    set loads {}
    foreach item [reached_pins $net] {
        lassign $item kind object
        if {$kind eq "port"} {
            lappend loads $item
            continue
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        set pin [[$object getMTerm] getName]
        if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && [string match sg13g2_dl* $master])} {
            lappend loads [list cell $inst]
        }
    }
    return $loads
}

# Tell whether a flip-flop has an asynchronous reset, walking its reset pin back through buffers
# and delay cells. A flip-flop without one has that pin tied high.
proc has_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![regexp {^sg13g2_(buf|dlygate\w*)_} $master]} {
            return 1
        }
        set iterm [$driver findITerm A]
    }
    return 0
}

# scan chains: count, balance, order of the clock domains, lockups and synchronizers
set chain_faults {}
set lengths {}
set on_chain {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        lappend scan_inputs [$bterm getName]
    }
}
foreach name [lsort -dictionary $scan_inputs] {
    set loads [chain_loads [[$block findBTerm $name] getNet]]
    set flops 0
    set domain ""
    set previous ""
    set complete 0
    while {1} {
        if {[llength $loads] != 1} {
            lappend chain_faults "$name breaks or forks after $flops flip-flops"
            break
        }
        lassign [lindex $loads 0] kind element
        if {$kind eq "port"} {
            set complete 1
            break
        }
        if {[dict exists $on_chain $element]} {
            lappend chain_faults "$name meets [$element getName] twice"
            break
        }
        dict set on_chain $element $name
        set master [[$element getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            incr flops
            set clock [clock_port [$element findITerm CLK]]
            if {$domain ne "" && $clock ne $domain} {
                if {$previous eq "" || ![string match sg13g2_dl* [[$previous getMaster] getName]]} {
                    lappend chain_faults "$name passes from $domain to $clock at [$element getName] without a lockup latch"
                }
                if {$domain eq "clk"} {
                    lappend chain_faults "$name returns from clk to $clock at [$element getName]"
                }
            }
            set domain $clock
            if {$previous ne "" && [string match *sync_stage1* [$previous getName]] &&
                [list pin [$element findITerm D]] ni [reached_pins [[$previous findITerm Q] getNet]]} {
                lappend chain_faults "$name leaves [$previous getName] before its second stage"
            }
        } elseif {[clock_port [$element findITerm GATE_N]] ne $domain} {
            lappend chain_faults "$name has a lockup latch [$element getName] off the clock before it"
        }
        set previous $element
        set loads [chain_loads [[$element findITerm Q] getNet]]
    }
    if {$complete && $previous ne "" && [string match *sync_stage1* [$previous getName]]} {
        lappend chain_faults "$name ends on [$previous getName]"
    }
    if {$complete && $previous ne "" && [string match sg13g2_sdf* [[$previous getMaster] getName]] &&
        ![has_reset $previous]} {
        lappend chain_faults "$name ends on [$previous getName], which has no reset"
    }
    lappend lengths $flops
}
set loose 0
set spares 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
        if {[spare_flop $inst]} {
            incr spares
        } else {
            incr loose
        }
    }
}
puts "check_floorplan: $spares spare flip-flops off the chains"
if {$loose} {
    lappend chain_faults "$loose scan flip-flops on no chain"
}
set balance [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict scan_chains [expr {[llength $lengths] == $::env(SCAN_CHAINS) && $balance <= 1 && ![llength $chain_faults]}] \
    [format "%d chains of %s flip-flops, %d expected within one%s" [llength $lengths] [join $lengths ", "] \
        $::env(SCAN_CHAINS) [expr {[llength $chain_faults] ? "; [join [lrange $chain_faults 0 4] {; }]" : ""}]]

puts "check_floorplan: $failures failed, $held failed and pending"
exit [expr {$failures ? 1 : 0}]
