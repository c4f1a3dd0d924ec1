source [file join [file dirname [info script]] setup.tcl]

load_eco_stage 1_replace
set block [ord::get_db_block]

# TIMING AT THE UPDATED CAPACITANCE
# Repair works on the extracted wires alone. Placement estimates laid under them stop repair_design with EST-0104, so
# the nets that repair adds have no wire until they are routed and extracted.
load_eco_timing $eco_build/1_replace.spef
check_constrained
set summary [open $eco_build/reports/2_repair.txt w]
puts $summary [timing_summary "frozen wires, updated kit"]
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Slew and capacitance first, then setup at SS and hold at FF.
remove_fillers
set unchanged [placed_masters]
set before [net_signatures]
global_route -start_incremental

# Nets within the slew margin on the extracted wires are split first, since repair_design rebuilds a routed net
# without its wire resistance (flow/setup.tcl, split_slew_nets).
split_slew_nets 10
repair_design -slew_margin 10 -verbose
puts $summary [timing_summary "after slew repair"]
repair_timing -setup -repair_tns 100 -verbose
puts $summary [timing_summary "after setup repair"]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
puts $summary [timing_summary "after hold repair"]

# PLACEMENT
# Macros are FIRM and the other unchanged cells locked, so only new and resized cells move.
legalize_changed $unchanged
puts $summary [timing_summary "after legalisation"]
close $summary

# CHANGED NETS
# A net whose pins changed or whose cells moved loses its wires, and the router draws it again, as it does the nets
# that the replacement changed.
set file [open $eco_build/1_replace.nets]
set replaced [split [string trim [read $file]] "\n"]
close $file
set changed [lsort -unique [concat $replaced [changed_nets $before [net_signatures]]]]
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set file [open $eco_build/2_repair.nets w]
puts $file [join $changed "\n"]
close $file
utl::info FLW 231 "[llength $changed] nets to route again"

global_connect
global_route -end_incremental -congestion_report_file $eco_build/reports/2_repair_congestion.rpt

save_eco_stage 2_repair
