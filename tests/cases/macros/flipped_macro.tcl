# expect: turned from
read_db $::env(CASE_INPUT)

# The last macro is mirrored about its vertical axis in place.
set macros [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set inst [lindex $macros end]
set origin [$inst getOrigin]
$inst setPlacementStatus PLACED
$inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
$inst setOrigin {*}$origin
$inst setPlacementStatus FIRM
write_db $::env(CASE_OUTPUT)
