# expect: moved from
read_db $::env(CASE_INPUT)

# The first strip bank moves one placement step (0.27 um) east.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getOrigin] x y
        $inst setPlacementStatus PLACED
        $inst setOrigin [expr {$x + 270}] $y
        $inst setPlacementStatus FIRM
        break
    }
}
write_db $::env(CASE_OUTPUT)
