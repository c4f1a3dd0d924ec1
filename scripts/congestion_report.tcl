# Usage, with the flow's variables exported by make:
#   make -f flow/flow.mk FLOW_BUILD=<build folder> --eval 'congestion: ; openroad -no_init -exit -threads 4 \
#       scripts/congestion_report.tcl' congestion CONGESTION_DATABASE=<4_2_cts_repair.odb> CONGESTION_REPORT=<file>
# The tables go to CONGESTION_REPORT, and GRT's own overflow report to CONGESTION_REPORT.grt.rpt.

foreach name {CONGESTION_DATABASE CONGESTION_REPORT BUILD_DIR FLOW_HOME SIGNAL_LAYERS ROUTING_ADJUSTMENT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "congestion_report: $name is not set"
        exit 1
    }
}
set database $::env(CONGESTION_DATABASE)
set report_file $::env(CONGESTION_REPORT)
file delete -force $report_file
if {![file readable $database]} {
    puts stderr "congestion_report: cannot read $database"
    exit 1
}

source [file join [file dirname [info script]] .. flow setup.tcl]

# GLOBAL ROUTE
# The same settings and command as the flow's first global route. Nothing is repaired afterwards.
read_db $database
load_timing
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
pin_access
tee -variable grt_log "global_route -congestion_report_file $report_file.grt.rpt -congestion_iterations 100 -verbose"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SIGNAL LAYERS
lassign [split $::env(SIGNAL_LAYERS) -] bottom_name top_name
set bottom_level [[$tech findLayer $bottom_name] getRoutingLevel]
set top_level [[$tech findLayer $top_name] getRoutingLevel]
set layers {}
for {set level $bottom_level} {$level <= $top_level} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}

# LAYER TABLE
# Taken from GRT's final congestion report in the log.
set final_start [string first "Final congestion report" $grt_log]
if {$final_start < 0} {
    utl::error FLW 120 "GRT printed no final congestion report."
}
set final_table [string range $grt_log $final_start end]
set table_pattern {^\s*(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$}
foreach layer $layers {
    set name [$layer getName]
    set found 0
    foreach line [split $final_table \n] {
        if {[regexp $table_pattern $line -> row resource demand percent max_h max_v total] && $row eq $name} {
            set grt_table($name) [list $resource $demand $percent $max_h $max_v $total]
            set found 1
            break
        }
    }
    if {!$found} {
        utl::error FLW 121 "Layer $name is missing from GRT's final congestion report."
    }
}

# GCELL GRID
# GRT leaves per-GCell figures in the database's GCell grid: capacity is the layer's tracks across the GCell, and
# usage is the wire usage plus the tracks taken away by obstructions and the layer adjustment.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    utl::error FLW 122 "global_route left no GCell grid in the database."
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
if {$columns < 2 || $rows < 2} {
    utl::error FLW 123 "The GCell grid is empty."
}
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
set tile [expr {[lindex $grid_x 1] - $origin_x}]
foreach lines [list $grid_x $grid_y] origin [list $origin_x $origin_y] {
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {[lindex $lines $i] != $origin + $i * $tile} {
            utl::error FLW 124 "The GCell grid is not uniform."
        }
    }
}

# WIRE USAGE
# The wire usage alone is rebuilt from the routed segments, since the grid holds it only summed with the blocked
# tracks. A planar segment takes one track on every GCell edge it crosses (two for the clock nets' double-spacing
# rules), and the edge counts in the GCell at its left or lower end, as GRT counts it.
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    foreach layer $layers {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            continue
        }
        set rule_pitch [expr {[$layer_rule getWidth] / 2.0 + [$layer_rule getSpacing] + [$layer getWidth] / 2.0}]
        set track_cost([$net getName],[$layer getName]) [expr {int(ceil($rule_pitch / [$layer getPitch]))}]
    }
}

set segment_file $report_file.segments
grt::write_segments $segment_file
set segment_channel [open $segment_file]
foreach layer $layers {
    set wire_total([$layer getName]) 0
}
array set wire {}
set net_name ""
set segments {}
while {[gets $segment_channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "("} {
        set segments {}
    } elseif {$line eq ")"} {
        foreach segment [lsort -unique $segments] {
            lassign $segment x1 y1 layer_1 x2 y2 layer_2
            if {$layer_1 ne $layer_2 || ![info exists wire_total($layer_1)]} {
                continue
            }
            set cost 1
            if {[info exists track_cost($net_name,$layer_1)]} {
                set cost $track_cost($net_name,$layer_1)
            }
            set column_1 [expr {($x1 - $origin_x) / $tile}]
            set column_2 [expr {($x2 - $origin_x) / $tile}]
            set row_1 [expr {($y1 - $origin_y) / $tile}]
            set row_2 [expr {($y2 - $origin_y) / $tile}]
            if {$row_1 == $row_2} {
                for {set i [expr {min($column_1, $column_2)}]} {$i < max($column_1, $column_2)} {incr i} {
                    incr wire($layer_1,$i,$row_1) $cost
                    incr wire_total($layer_1) $cost
                }
            } elseif {$column_1 == $column_2} {
                for {set j [expr {min($row_1, $row_2)}]} {$j < max($row_1, $row_2)} {incr j} {
                    incr wire($layer_1,$column_1,$j) $cost
                    incr wire_total($layer_1) $cost
                }
            }
        }
    } elseif {[llength $line] == 6} {
        lappend segments $line
    } elseif {[llength $line] == 1} {
        set net_name $line
    } elseif {$line ne ""} {
        close $segment_channel
        utl::error FLW 125 "Unparsed line in the global-route segments: $line"
    }
}
close $segment_channel
file delete $segment_file

proc gcell_figures {layer i j} {
    global grid wire
    set name [$layer getName]
    set tracks [expr {int([$grid getCapacity $layer $i $j])}]
    set usage [expr {int([$grid getUsage $layer $i $j])}]
    set demand 0
    if {[info exists wire($name,$i,$j)]} {
        set demand $wire($name,$i,$j)
    }
    set blocked [expr {$usage - $demand}]
    if {$blocked < 0} {
        utl::error FLW 126 "GCell ($i, $j) on $name holds less usage ($usage) than its rebuilt wires ($demand)."
    }
    return [list $tracks [expr {$tracks - $blocked}] $demand]
}

# CROSS-CHECK
# The rebuilt resource and demand of each layer must agree with GRT's table before the bands are believed. GRT has no
# edge beyond the last column of a horizontal layer or the last row of a vertical one, so those GCells are left out.
set tolerance 0.001
foreach layer $layers {
    set name [$layer getName]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set resource 0
    for {set i 0} {$i < $columns} {incr i} {
        if {$horizontal && $i == $columns - 1} {
            continue
        }
        for {set j 0} {$j < $rows} {incr j} {
            if {!$horizontal && $j == $rows - 1} {
                continue
            }
            incr resource [lindex [gcell_figures $layer $i $j] 1]
        }
    }
    lassign $grt_table($name) grt_resource grt_demand
    set grid_check($name) [list $grt_resource $resource $grt_demand $wire_total($name)]
    set allowed [expr {$tolerance * $grt_resource}]
    if {abs($resource - $grt_resource) > $allowed || abs($wire_total($name) - $grt_demand) > $allowed} {
        utl::error FLW 127 "GCell figures on $name (resource $resource, demand $wire_total($name)) disagree with GRT's\
            table (resource $grt_resource, demand $grt_demand)."
    }
}

# BANDS
proc band_rows {labels rectangle} {
    global layers grid_x grid_y tile dbu
    lassign $rectangle x_min y_min x_max y_max
    set half [expr {$tile / 2}]
    set columns {}
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
        set center [expr {[lindex $grid_x $i] + $half}]
        if {$center >= $x_min && $center <= $x_max} {
            lappend columns $i
        }
    }
    set rows {}
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set center [expr {[lindex $grid_y $j] + $half}]
        if {$center >= $y_min && $center <= $y_max} {
            lappend rows $j
        }
    }
    if {![llength $columns] || ![llength $rows]} {
        utl::error FLW 128 "Band [join $labels] holds no GCell."
    }
    set geometry $labels
    foreach coordinate $rectangle {
        lappend geometry [format %.3f [expr {double($coordinate) / $dbu}]]
    }
    lappend geometry [expr {[llength $columns] * [llength $rows]}]
    set lines {}
    foreach layer $layers {
        set tracks 0
        set resource 0
        set demand 0
        set worst 0.0
        set worst_x [expr {[lindex $grid_x [lindex $columns 0]] + $half}]
        set worst_y [expr {[lindex $grid_y [lindex $rows 0]] + $half}]
        set overflow 0
        foreach i $columns {
            foreach j $rows {
                lassign [gcell_figures $layer $i $j] cell_tracks cell_resource cell_demand
                incr tracks $cell_tracks
                incr resource $cell_resource
                incr demand $cell_demand
                if {$cell_demand > $cell_resource} {
                    incr overflow
                }
                if {$cell_resource > 0 && 100.0 * $cell_demand / $cell_resource > $worst} {
                    set worst [expr {100.0 * $cell_demand / $cell_resource}]
                    set worst_x [expr {[lindex $grid_x $i] + $half}]
                    set worst_y [expr {[lindex $grid_y $j] + $half}]
                }
            }
        }
        set percent -
        if {$resource > 0} {
            set percent [format %.2f [expr {100.0 * $demand / $resource}]]
        }
        lappend lines [concat $geometry [list [$layer getName] $tracks $resource $demand $percent \
            [format %.2f $worst] [format %.3f [expr {double($worst_x) / $dbu}]] \
            [format %.3f [expr {double($worst_y) / $dbu}]] $overflow]]
    }
    return $lines
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    utl::error FLW 129 "The database holds no macro."
}

# PIN EDGES
# The pin edge is the macro edge that most of its signal pins lie on, within a micron. The band lies outside the
# macro, along the whole edge, and is cut at the core boundary.
set band_depth [expr {round(5.0 * $dbu)}]
set pin_reach [expr {round(1.0 * $dbu)}]
set core [$block getCoreArea]
set band_lines {}
foreach inst $macros {
    set box [$inst getBBox]
    set counts [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {$x - [$box xMin] <= $pin_reach} {
            dict incr counts west
        }
        if {[$box xMax] - $x <= $pin_reach} {
            dict incr counts east
        }
        if {$y - [$box yMin] <= $pin_reach} {
            dict incr counts south
        }
        if {[$box yMax] - $y <= $pin_reach} {
            dict incr counts north
        }
    }
    set edge ""
    set most 0
    dict for {side count} $counts {
        if {$count > $most} {
            set edge $side
            set most $count
        }
    }
    if {$edge eq ""} {
        utl::error FLW 130 "No signal pin of [plain_name $inst] lies on its edge."
    }
    switch $edge {
        west {
            set band [list [expr {[$box xMin] - $band_depth}] [$box yMin] [$box xMin] [$box yMax]]
        }
        east {
            set band [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band_depth}] [$box yMax]]
        }
        south {
            set band [list [$box xMin] [expr {[$box yMin] - $band_depth}] [$box xMax] [$box yMin]]
        }
        north {
            set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band_depth}]]
        }
    }
    lassign $band x_min y_min x_max y_max
    set band [list [expr {max($x_min, [$core xMin])}] [expr {max($y_min, [$core yMin])}] \
        [expr {min($x_max, [$core xMax])}] [expr {min($y_max, [$core yMax])}]]
    lappend band_lines {*}[band_rows [list [plain_name $inst] $edge] $band]
}

# CHANNELS
# Macros whose heights overlap form a row, and the gap between two neighbours in x is a channel. Abutted macros leave
# none.
set macro_rows {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] {
    set box [$inst getBBox]
    set placed 0
    for {set index 0} {$index < [llength $macro_rows]} {incr index} {
        lassign [lindex $macro_rows $index] row_y_min row_y_max members
        if {[$box yMin] < $row_y_max && [$box yMax] > $row_y_min} {
            lset macro_rows $index [list [expr {min($row_y_min, [$box yMin])}] [expr {max($row_y_max, [$box yMax])}] \
                [concat $members [list $inst]]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend macro_rows [list [$box yMin] [$box yMax] [list $inst]]
    }
}

set channel_lines {}
set row_number 0
foreach macro_row $macro_rows {
    incr row_number
    set row_name row$row_number
    if {$row_number == 1} {
        set row_name south
    } elseif {$row_number == [llength $macro_rows]} {
        set row_name north
    }
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lindex $macro_row 2]]
    set channel_number 0
    foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        if {[$right_box xMin] <= [$left_box xMax]} {
            continue
        }
        incr channel_number
        set channel [list [$left_box xMax] [expr {max([$left_box yMin], [$right_box yMin])}] \
            [$right_box xMin] [expr {min([$left_box yMax], [$right_box yMax])}]]
        set labels [list ${row_name}_channel$channel_number [plain_name $left] [plain_name $right]]
        lappend channel_lines {*}[band_rows $labels $channel]
    }
}
if {![llength $channel_lines]} {
    utl::error FLW 131 "No channel lies between the macros of any row."
}

# REPORT
proc write_table {channel name header lines} {
    puts $channel "table $name"
    puts $channel [join $header]
    foreach line $lines {
        puts $channel [join $line]
    }
    puts $channel ""
}

set layer_lines {}
set check_lines {}
foreach layer $layers {
    set name [$layer getName]
    lappend layer_lines [concat $name $grt_table($name)]
    lappend check_lines [concat $name $grid_check($name)]
}

set output [open $report_file w]
puts $output "# database [file normalize $database]"
puts $output "# global route: layer adjustment $::env(ROUTING_ADJUSTMENT) on $::env(SIGNAL_LAYERS),\
    congestion iterations 100"
puts $output "# per-GCell method: odb dbGCellGrid capacity and usage after global_route, less the wire usage rebuilt\
    from grt::write_segments"
puts $output "# GCell [format %.3f [expr {double($tile) / $dbu}]] um, pin band depth\
    [format %.1f [expr {double($band_depth) / $dbu}]] um, coordinates in um"
puts $output "# tracks: tracks across the GCells; capacity: tracks left after obstructions and the layer adjustment;\
    usage: wire usage; worst_gcell_pct: highest GCell usage over capacity, at worst_x, worst_y"
puts $output ""
write_table $output layers {layer resource demand usage_pct max_h_overflow max_v_overflow total_overflow} $layer_lines
write_table $output pin_bands {macro edge x_min y_min x_max y_max gcells layer tracks capacity usage usage_pct \
    worst_gcell_pct worst_x worst_y overflow_gcells} $band_lines
write_table $output channels {channel left_macro right_macro x_min y_min x_max y_max gcells layer tracks capacity usage \
    usage_pct worst_gcell_pct worst_x worst_y overflow_gcells} $channel_lines
write_table $output grid_check {layer grt_resource gcell_resource grt_demand gcell_usage} $check_lines
close $output
puts "congestion_report: wrote $report_file"
