source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stitch.tcl

load_stage 3_1_scan
load_timing

# Synthesis buffers come out, so that placement sees the logic alone. Repair buffers the placed nets afresh.
remove_buffers

# COARSE PLACEMENT AND STITCHING
# A coarse placement gives the flops the places that order the chains. The placement that counts starts from it with
# the chains in.
set density $::env(PLACE_DENSITY)
global_placement -density $density -overflow 0.3

# Chains 0 to 12 shift on core_clk, 13 and 14 on disp_clk and 15 on apb_clk, as the constraints expect.
set plan [dict create core_clk 13 disp_clk 2 apb_clk 1]
stitch_chains $plan $build/scan_chains.txt

# PORT BUFFERS
# Every port but the clocks meets one buffer and nothing else on its side of the net, so that the block's pins see a
# known load and drive. The buffers start at their ports. Each port's own net is marked do not touch, so that repair
# keeps its buffer: unmarked, the placer's repair took out about a hundred of them, and a buffer marked itself stops
# the placer's repair (RSZ-3006) and is skipped by global_connect (ODB-0383).
set port_buffer BUFx2_ASAP7_75t_R
set clock_ports {core_clk disp_clk apb_clk}
proc bare_ports {} {
    global clock_ports
    set bare {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} continue
        foreach iterm [$net getITerms] {
            if {[$port getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
                if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    lappend bare $port
                    break
                }
            }
        }
    }
    return $bare
}
# insert_buffer numbers the names that it is given.
foreach port [bare_ports] {
    lassign [$port getFirstPinLocation] ok x y
    insert_buffer -net [[$port getNet] getName] -buffer_cell $port_buffer -buffer_name port_buffer \
        -net_name port_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# insert_buffer leaves an output's inner loads on the buffer's output with the port. They move to its input net, so
# that the buffer drives the port alone.
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match port_buffer* [[$driver getInst] getName]]} continue
    set inner [[[$driver getInst] findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $inner
        }
    }
}

global_connect
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$port getName] ni $clock_ports} {
        $net setDoNotTouch 1
    }
}
set port_buffers [get_cells port_buffer*]
set left [bare_ports]
if {[llength $left]} {
    utl::error FLW 44 "Ports still without a buffer: [lmap port $left {$port getName}]"
}
utl::info FLW 45 "[llength $port_buffers] port buffers inserted"

# GLOBAL PLACEMENT
global_placement -density $density -skip_initial_place -timing_driven -routability_driven

# REPAIR
estimate_parasitics -placement
repair_design

# New buffers join the supplies.
global_connect

check_constrained

save_stage 3_2_global
