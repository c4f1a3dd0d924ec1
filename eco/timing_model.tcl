source [file join [file dirname [info script]] setup.tcl]

load_eco_stage 6_final
source $platform/liberty_suppressions.tcl

# One corner a session: with several loaded, the fast view took the slow clock-to-output.
set corner $::env(CORNER)
read_libraries [list [string tolower $corner] $corner]

set mode_sdc constraints/desna_fex.func.sdc
read_flow_sdc $mode_sdc
read_spef $eco_build/6_final.spef
set_propagated_clock [all_clocks]
read_tree_sdc $mode_sdc
read_spef $eco_build/6_final.spef

# The inputs are driven ideally, so that the integrator's own drivers apply and the SDC's cell is not counted twice.
set_drive 0 [all_inputs]

set model $::env(ECO_VIEWS_DIR)/desna_fex_$corner.lib
file delete -force $model
write_timing_model -library_name desna_fex_$corner -cell_name desna_fex $model
if {![file exists $model]} {
    utl::error FLW 250 "No timing model was written"
}
