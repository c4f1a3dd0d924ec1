set platform $::env(FLOW_HOME)/platforms/asap7

# KIT AS INSTALLED
# The case is placed on the installed kit, which still holds the banned cells.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_verilog [file join [file dirname [info script]] banned_cells.v]
link_design banned_cells

# FLOORPLAN AND PLACEMENT
initialize_floorplan -die_area {0 0 12 10.8} -core_area {1.08 1.08 10.92 9.72} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set x 1296
foreach inst [$block getInsts] {
    $inst setLocation $x 1080
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(CASE_OUTPUT)
