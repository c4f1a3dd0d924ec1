source [file join [file dirname [info script]] setup.tcl]

set stage $::env(EXTRACT_STAGE)
load_eco_stage $stage

# EXTRACTION
# The updated rules carry the higher wire capacitance. One set serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef $eco_build/$stage.spef
file delete -force $spef
write_spef $spef
if {![file exists $spef]} {
    utl::error FLW 220 "Extraction wrote no SPEF"
}
