# Spare coverage case: one group removed

# Usage: SPARE_DB=... SPARE_GROUP=c1_r1 SPARE_BAD_DB=... openroad -no_init -exit remove_group.tcl
# Writes a copy of the database without the named spare group, on which scripts/spare_coverage.tcl
# must fail.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
    if {[string match spare_$::env(SPARE_GROUP)_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_$::env(SPARE_GROUP)_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    puts "remove_group: no group $::env(SPARE_GROUP)"
    exit 1
}
write_db $::env(SPARE_BAD_DB)
puts "remove_group: removed $removed cells of group $::env(SPARE_GROUP)"
