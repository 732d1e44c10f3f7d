# The south-west spare group is taken out of the placed design.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g00_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    error "case: no spare_g00_* instance to remove"
}
