# expect: supplies: 1 supply pins not on VDD or VSS
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
write_db $::env(CASE_OUTPUT)
