# Count the hold and shift-hold delay cells of a database by the pins that they finally drive,
# through chains of such cells: bank inputs, register inputs, or logic gates.
# Usage: DB=path/to/tdi.odb openroad -no_init -exit scripts/analysis/hold_cells.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(hold|hold_mend|shift_hold)\d+$} $name]} continue
    set kind [expr {[string match shift_hold* $name] ? "shift-hold" : "hold"}]
    set front [list [[$inst findITerm X] getNet]]
    set bank 0
    set register 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[regexp {^(hold|hold_mend|shift_hold)\d+$} [$load getName]]} {
                    lappend next [[$load findITerm X] getNet]
                } elseif {[[$load getMaster] getType] eq "BLOCK"} {
                    incr bank
                } elseif {[$load findITerm CLK] ne "NULL"} {
                    incr register
                }
            }
        }
        set front $next
    }
    dict incr counts "$kind [expr {$bank ? "bank" : ($register ? "register" : "logic")}]"
}
if {![dict size $counts]} {
    error "no hold cells in $::env(DB)"
}
dict for {key count} [lsort -stride 2 $counts] {
    puts "hold_cells: $key $count"
}
