read_db $::env(CASE_INPUT)

# Every signal net with two pins or more must have wires.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    utl::error FLW 261 "[llength $unrouted] nets are not routed: [lrange $unrouted 0 9]"
}
utl::info FLW 262 "Every net is routed"
