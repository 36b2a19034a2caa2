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
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Write the stage's database, and a report line to its log.
proc save_stage {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/tdi.odb
    puts "saved $build_dir/$stage/tdi.odb"
}
