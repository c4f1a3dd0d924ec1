source [file join [file dirname [info script]] setup.tcl]

load_eco_stage 3_route

# FILLER
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# FINAL DATABASE
# The database and the DEF are written before extraction, which would drop the router's patches.
save_eco_stage 6_final
write_def $eco_build/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L] $eco_build/6_final.v
