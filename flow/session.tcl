# Deveron-TDI session setup

set_thread_count $::env(NUM_CORES)
set build_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

# corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $library
    }
}

# Open a stage's database and its functional constraints, as they stand before or after the
# clock tree. An SDC name that matches nothing stops the stage, because the timer only warns
# and then times the design without that constraint.
proc open_stage {stage {tree_built 0}} {
    global build_dir
    read_db $build_dir/$stage/tdi.odb
    set ::clock_tree_built $tree_built
    read_constraints $::env(SDC_FILE)
}

proc read_constraints {sdc} {
    global platform_dir
    tee -variable messages [list read_sdc $sdc]
    set unmatched [regexp -all -inline {STA-\d+\][^\n]*(?:not found|no valid objects)[^\n]*} $messages]
    if {[llength $unmatched]} {
        error "$sdc names objects that do not exist: [join $unmatched {; }]"
    }
    source $platform_dir/setRC.tcl
    set_fitted_parasitics
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Estimate wires with the capacitance that OpenRCX gives on the routed layout, spread as the
# extraction is at the slow and fast corners. The platform's Metal5 figure is half the extracted one.
# Each layer keeps the platform's resistance, because set_layer_rc for one corner sets an omitted
# resistance to zero. Placement estimates of signal wires take the mean of the layers. Clock wires
# take CLOCK_WIRE_RC, fitted to the extracted clock arrivals of a routed tree with long distribution
# wires. The platform's clock figures put them 0.21 ns late at the fast corner, with a spread of
# 0.17 ns against extraction.
proc set_fitted_parasitics {} {
    set tech [ord::get_db_tech]
    set layer_count [expr {[llength $::env(LAYER_CAPACITANCE)] / 2}]
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        set scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
        set signal_resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}]
        set mean 0.0
        foreach {layer capacitance} $::env(LAYER_CAPACITANCE) {
            set resistance [expr {[est::layer_resistance [$tech findLayer $layer] $scene] * 1e-9}]
            set_layer_rc -layer $layer -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            set mean [expr {$mean + $capacitance * $scale / $layer_count}]
        }
        set_wire_rc -signal -corner $corner -resistance $signal_resistance -capacitance $mean
        set_wire_rc -clock -corner $corner -resistance [lindex [dict get $::env(CLOCK_WIRE_RC) $corner] 0] \
            -capacitance [lindex [dict get $::env(CLOCK_WIRE_RC) $corner] 1]
    }
}

# Bypass every repair buffer that drives nothing but another repair buffer, and return how many
# went. repair_timing strings up to 40 single-load buffers onto some side paths, which then miss
# setup by about a nanosecond. Buffers named in the dictionary kept stay. The parasitics argument
# names the estimate to refresh: placement, global_routing, or none for extracted parasitics.
# Each buffer is bypassed by hand rather than by remove_buffers, because remove_buffers left the
# merged net with the global route of one piece (RSZ-0074 in the next repair), and with an empty
# or unmatched argument it removes every buffer in the design, clock tree included.
proc remove_chained_buffers {parasitics {kept {}}} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name] || [dict exists $kept $name]
                || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]
                && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
            lappend chained $name
        }
    }
    if {![llength $chained]} {
        return 0
    }

    # Move the load onto the buffer's input net, so that the router sees both pins change.
    if {$parasitics eq "global_routing"} {
        global_route -start_incremental
    }
    foreach name $chained {
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    if {$parasitics eq "global_routing"} {
        global_route -end_incremental -allow_congestion
    }
    if {$parasitics ne "none"} {
        estimate_parasitics -$parasitics
    }
    return [llength $chained]
}

# Repair setup, take out the chains that the repair built, and repair again by sizing only.
proc repair_setup {stage utilization parasitics {kept {}}} {
    repair_timing -setup -repair_tns 100 -max_utilization $utilization
    set removed [remove_chained_buffers $parasitics $kept]
    puts "$stage: removed $removed chained repair buffers"
    if {$removed} {
        repair_timing -setup -repair_tns 100 -max_utilization $utilization -skip_buffering
    }
}

# Write the stage's database, and a report line to its log.
proc save_stage {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/tdi.odb
    puts "saved $build_dir/$stage/tdi.odb"
}
