# Scan chain edits for the floorplan check

# Read CASE_DB and write two databases into CASE_DIR: buffered.odb, where chain 1 gains a
# delay cell, a buffer and an antenna diode before its scan output and must still trace, and
# broken.odb, where the last flip-flop of chain 2 also loses its scan input and the check must fail.
set database [expr {[info exists ::env(CASE_DB)] ? $::env(CASE_DB) : "build/flow/place/tdi.odb"}]
set case_dir [expr {[info exists ::env(CASE_DIR)] ? $::env(CASE_DIR) : "build/checks/check_floorplan"}]
file mkdir $case_dir
read_db $database
set block [ord::get_db_block]
puts "edit_chains: $database"

# Walk back from a scan output through its buffers to the last flip-flop.
proc last_flop {chain} {
    set net [[[ord::get_db_block] findBTerm scan_out\[$chain\]] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan_out\[$chain\] has no driver"
        }
        if {[string match sg13g2_sdf* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc add_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Put a delay cell and a buffer behind the last flip-flop of chain 1, and a diode on each net.
set flop [last_flop 1]
set net [[$flop findITerm Q] getNet]
set loads {}
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set delay [add_cell sg13g2_dlygate4sd3_1 case_delay [$flop getLocation]]
set buffer [add_cell sg13g2_buf_1 case_buffer [$flop getLocation]]
[$delay findITerm A] connect $net
set delayed [odb::dbNet_create $block case_delayed]
[$delay findITerm X] connect $delayed
[$buffer findITerm A] connect $delayed
set buffered [odb::dbNet_create $block case_buffered]
[$buffer findITerm X] connect $buffered
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
}
foreach target [list $net $delayed $buffered] index {0 1 2} {
    set diode [add_cell sg13g2_antennanp case_diode_$index [$flop getLocation]]
    [$diode findITerm A] connect $target
}
puts "edit_chains: [llength $loads] loads of [$flop getName] moved behind case_delay and case_buffer"
write_db $case_dir/buffered.odb

# Cut chain 2 before its last flip-flop.
set flop [last_flop 2]
[$flop findITerm SCD] disconnect
puts "edit_chains: [$flop getName] has lost its scan input"
write_db $case_dir/broken.odb
