# expect: scan: chain 15 ends on the synchroniser stage
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set meta [$block findInst u_apb_reset.meta_q_reg]
set out [[$meta findITerm QN] getNet]
foreach iterm [$out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
    }
}
set port [$block findBTerm {scan_out[15]}]
[$port getNet] setDoNotTouch 0
$port disconnect
$port connect $out
write_db $::env(CASE_OUTPUT)
