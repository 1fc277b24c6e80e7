# Last setup and hold repair on the routed database, timed on its extracted wires

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count
open_stage route {slow fast}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The kit's rules give one extraction, which each corner reads with its own capacitance scale.
define_process_corner -ext_model_index 0 routed
proc extract_routed {name} {
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    read_extraction $::build_dir/$name.spef
    set ::extraction $name
}
extract_routed eco_before
report_stage eco_before

# SRAM read clocks on the extracted wires. The route stage balanced them on global routes, and
# the extraction moves their leads by up to 0.22 ns (run base4). The clock report reads the
# extraction at nominal capacitance, sign-off's slow corner at 1.12 times it, so a lead is
# timed with both and counts as the wider of the two.
set sram_window [list $eco_lead_margin [expr {$balance_lead_max - $eco_lead_margin}]]
set plan_window [list $eco_lead_guard [expr {$balance_lead_max - $eco_lead_guard}]]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $bank_master $queue_master]} {
        lappend srams $inst
    }
}

proc sram_clock_pin {sram} {
    $sram findITerm [expr {[[$sram getMaster] getName] eq $::queue_master ? "B" : "A"}]_CLK
}

proc sram_registers {sram} {
    set port [string index [[[sram_clock_pin $sram] getMTerm] getName] 0]
    set registers {}
    foreach iterm [$sram getITerms] {
        if {[string match "${port}_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend registers {*}[registers_behind [$iterm getNet]]
        }
    }
    if {![llength $registers]} {
        error "sram clocks: [$sram getName] has no capture registers"
    }
    return $registers
}

# Every SRAM's lead by name, at nominal capacitance and at the slow corner's, which stays read
proc sram_leads {} {
    set leads [dict create]
    foreach reading [list $::extraction.spef ${::extraction}_slow.spef] {
        read_spef -corner slow $::build_dir/$reading
        foreach sram $::srams {
            set lead [sram_lead [sram_clock_pin $sram] [sram_registers $sram]]
            set name [$sram getName]
            if {[dict exists $leads $name]} {
                lassign [dict get $leads $name] low high
                set lead [list [expr {min($low, [lindex $lead 0])}] [expr {max($high, [lindex $lead 1])}]]
            }
            dict set leads $name $lead
        }
    }
    return $leads
}

# distance of a lead from the window, then from the target
proc lead_miss {lead} {
    lassign $::sram_window low high
    list [expr {max(0.0, $low - [lindex $lead 0], [lindex $lead 1] - $high)}] \
        [expr {abs([tcl::mathop::+ {*}$lead] / 2 - $::balance_lead_target)}]
}

# A place on another net needs a new wire whose delay the estimate misses (0.091 ns
# estimated and 0.222 ns routed in run base2 of release 1.3, and the next rounds climbed the
# tree further; 0.098 estimated and -0.030 routed in run base5), so a place on the SRAM's own
# net that reaches the plan's 0 to 0.2 ns window comes first, and the margin and the target
# only choose among places alike in that.
proc sram_miss {lead net home} {
    lassign $lead low high
    lassign $::plan_window plan_low plan_high
    set plan_miss [expr {max(0.0, $plan_low - $low, $high - $plan_high)}]
    lassign [lead_miss $lead] window target
    list $plan_miss [expr {$net ne $home}] $window $target
}

proc better {miss best} {
    if {$best eq ""} {
        return 1
    }
    foreach value $miss other $best {
        if {$value != $other} {
            return [expr {$value < $other}]
        }
    }
    return 0
}

# An SRAM whose clock pin's slew is over eco_sram_slew_max counts as outside too, and the cell
# and place that it hangs behind are not tried for it again. The leads leave the slow corner's
# extraction read.
proc srams_outside {margin} {
    set leads [sram_leads]
    set outside {}
    foreach sram $::srams {
        set name [$sram getName]
        set slew [get_property [sta::db_to_sta_pin [sram_clock_pin $sram]] slew_max]
        if {$slew > $::eco_sram_slew_max} {
            puts [format "sram clocks: %s slew %.3f ns, over %.3f ns behind %s" $name $slew $::eco_sram_slew_max \
                [dict get $::sram_choice $name]]
            dict lappend ::sram_banned $name [dict get $::sram_choice $name]
            lappend outside $sram
        } elseif {[lindex [sram_miss [dict get $leads $name] {} {}] 0] > 0.0} {
            # a choice that routed outside the plan's window is not taken again, since its
            # estimate keeps the same error (0.009 ns estimated, -0.009 ns routed, in each
            # round of run base6 of release 1.3)
            dict lappend ::sram_banned $name [dict get $::sram_choice $name]
            lappend outside $sram
        } elseif {$margin && [lindex [lead_miss [dict get $leads $name]] 0] > 0.0} {
            lappend outside $sram
        }
    }
    return $outside
}

# An SRAM clock outside the window is hung again: on its branch net or on one of the
# eco_branch_levels nets above it that has room under the fanout limit, directly or behind one
# of eco_delay_cells, whichever the current extraction puts nearest the window and then the
# target. A delay cell beside the SRAM's pin takes the long wire's slow edge at its input, one
# beside the net's driver drives that wire itself, so the two places give different delays.
# The estimate has no routed wires for the changed nets, so the choice is routed and timed
# again. It also misses a weak cell's slew on the wire that it drives, so beside the driver
# only eco_driver_cells are tried, and a candidate whose estimated slew is already over the
# bound is not taken.
proc balance_sram {sram} {
    set clock_iterm [sram_clock_pin $sram]
    set registers [sram_registers $sram]
    set text "[$sram getName] [lead_text [sram_lead $clock_iterm $registers]]"
    lappend ::sram_clock_nets [[$clock_iterm getNet] getName]

    # earlier delay cells come out first
    set driver [net_driver [$clock_iterm getNet]]
    while {$driver ne "" && [string match sram_clock_* [$driver getName]]} {
        lappend ::sram_clock_nets [[[$driver findITerm A] getNet] getName]
        append text ", [[$driver getMaster] getName] taken out"
        $driver setDoNotTouch 0
        remove_buffers [$driver getName]
        set driver [net_driver [$clock_iterm getNet]]
    }

    # the branch and the nets above it
    set nets [list [$clock_iterm getNet]]
    set upper [lindex $nets 0]
    for {set level 0} {$level < $::eco_branch_levels} {incr level} {
        set driver [net_driver $upper]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set upper [[$driver findITerm A] getNet]
        if {[llength [$upper getITerms]] <= $::cts_cluster_size} {
            lappend nets $upper
        }
    }

    # each net, bare and behind each delay cell beside the SRAM's pin or beside the net's driver
    set best ""
    set home [lindex $nets 0]
    foreach net $nets {
        $clock_iterm disconnect
        $clock_iterm connect $net
        set lead [sram_lead $clock_iterm $registers]
        set slew [get_property [sta::db_to_sta_pin $clock_iterm] slew_max]
        puts [format "sram clocks:   %s on %s %s, slew %.3f ns" [$sram getName] [$net getName] [lead_text $lead] $slew]
        if {[list none {}] in [dict_get_list $::sram_banned [$sram getName]] || $slew > $::eco_sram_slew_max} {
            continue
        }
        set miss [sram_miss $lead $net $home]
        if {[better $miss [lrange $best 4 7]]} {
            set best [list $net none {} {} {*}$miss]
        }
    }
    set pin_location [lmap value [lrange [$clock_iterm getAvgXY] 1 2] {expr {$value / double($::dbu)}}]
    foreach net $nets {
        $clock_iterm disconnect
        $clock_iterm connect $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_location [lmap value [lrange [$iterm getAvgXY] 1 2] {expr {$value / double($::dbu)}}]
            }
        }
        foreach {place location} [list pin $pin_location driver $driver_location] {
            set cell [insert_buffer -buffer_cell [lindex $::eco_delay_cells 0] -load_pins [sta::db_to_sta_pin $clock_iterm] \
                -location $location -buffer_name sram_clock_eco -net_name sram_clock_eco]
            foreach master [dict get [list pin $::eco_delay_cells driver $::eco_driver_cells] $place] {
                if {[list $master $place] in [dict_get_list $::sram_banned [$sram getName]]} {
                    continue
                }
                $cell swapMaster [[ord::get_db] findMaster $master]
                set lead [sram_lead $clock_iterm $registers]
                set slew [get_property [sta::db_to_sta_pin $clock_iterm] slew_max]
                puts [format "sram clocks:   %s on %s behind %s at the %s %s, slew %.3f ns" [$sram getName] [$net getName] \
                    $master $place [lead_text $lead] $slew]
                if {$slew > $::eco_sram_slew_max} {
                    continue
                }
                set miss [sram_miss $lead $net $home]
                if {[better $miss [lrange $best 4 7]]} {
                    set best [list $net $master $place $location {*}$miss]
                }
            }

            # two cells beside the pin, for the steps that one cell leaves
            if {$place eq "pin"} {
                foreach chain $::eco_delay_chains {
                    if {[list $chain $place] in [dict_get_list $::sram_banned [$sram getName]]} {
                        continue
                    }
                    $cell swapMaster [[ord::get_db] findMaster [lindex $chain 0]]
                    set second [insert_buffer -buffer_cell [lindex $chain 1] -load_pins [sta::db_to_sta_pin $clock_iterm] \
                        -location $location -buffer_name sram_clock_eco -net_name sram_clock_eco]
                    set lead [sram_lead $clock_iterm $registers]
                    set slew [get_property [sta::db_to_sta_pin $clock_iterm] slew_max]
                    puts [format "sram clocks:   %s on %s behind %s at the %s %s, slew %.3f ns" [$sram getName] [$net getName] \
                        $chain $place [lead_text $lead] $slew]
                    remove_buffers [$second getName]
                    if {$slew > $::eco_sram_slew_max} {
                        continue
                    }
                    set miss [sram_miss $lead $net $home]
                    if {[better $miss [lrange $best 4 7]]} {
                        set best [list $net $chain $place $location {*}$miss]
                    }
                }
            }
            remove_buffers [$cell getName]
        }
    }

    lassign $best chosen master place location
    $clock_iterm disconnect
    $clock_iterm connect $chosen
    if {$master ne "none"} {
        foreach cell_master $master {
            set cell [insert_buffer -buffer_cell $cell_master -load_pins [sta::db_to_sta_pin $clock_iterm] \
                -location $location -buffer_name sram_clock_eco -net_name sram_clock_eco]
            $cell setDoNotTouch 1
        }
    }
    foreach net $nets {
        lappend ::sram_clock_nets [$net getName]
    }
    dict set ::sram_choice [$sram getName] [list $master $place]
    set hung [expr {$master eq "none" ? "directly" : "behind $master at the $place"}]
    puts "sram clocks: $text, now on [$chosen getName] $hung, estimated [lead_text [sram_lead $clock_iterm $registers]]"
}

# placement and masters before a change
proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

proc dict_get_list {dictionary key} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : {}}
}

set sram_clock_nets {}
set sram_banned [dict create]
set sram_choice [dict create]
foreach sram $srams {
    set driver [net_driver [[sram_clock_pin $sram] getNet]]
    dict set sram_choice [$sram getName] [expr {$driver ne "" && [string match sram_clock_* [$driver getName]]
        ? [list [[$driver getMaster] getName] route] : {none route}}]
}
remove_fillers
set before [cell_state]
global_route -start_incremental
set outside [srams_outside 1]
puts "sram clocks: [llength $outside] outside [lead_text $sram_window] on the route stage's wires"
foreach sram $outside {
    balance_sram $sram
}

# Slew and load limits first, since detailed routes run longer than their global routes, then
# functional setup and hold, then shift mode, where both clock pins carry one clock and the
# crossings' hold checks come back. The reset trees stay as planned, but both modes share the
# gates ahead of each crossing FIFO's synchronizers, so functional setup and hold are
# repaired once more afterwards.
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# The hold repair leaves removal misses on the planned reset branches. In shift mode a branch
# of core_rst_n into the final revision's ITP timer synchronizer, clocked from the pcs_clk
# tree, missed removal by 0.041 ns at the fast corner (run final5 of release 1.3), where its
# recovery had 0.46 ns to spare. Each such reset pin gets a delay cell of its own.
set removal_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    if {[string match */RESET_B [get_full_name $pin]] && $pin ni $removal_pins} {
        lappend removal_pins $pin
    }
}
foreach pin $removal_pins {
    # The reset branches are dont_touch, so the branch is opened for the one cell and closed again.
    set branch [[sta::sta_to_db_pin $pin] getNet]
    set kept [$branch isDoNotTouch]
    $branch setDoNotTouch 0
    set location [lmap value [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] {expr {$value / double($dbu)}}]
    set cell [insert_buffer -buffer_cell $eco_removal_cell -load_pins $pin -location $location \
        -buffer_name reset_removal -net_name reset_removal]
    $branch setDoNotTouch $kept
    $cell setDoNotTouch 1
    puts "reset removal: [get_full_name $pin] behind $eco_removal_cell"
}
puts "reset removal: [llength $removal_pins] delay cells"
report_stage eco_shift
read_sdc $func_sdc
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
global_connect

# Only new and resized cells move: the rest are locked while they are legalized. The nets of
# every new, resized or moved cell, and those that an SRAM clock left or joined, lose their
# wires and are routed again.
proc route_changes {before} {
    set unchanged {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set touched [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name $::sram_clock_nets {
        set net [$::block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
    set ::sram_clock_nets {}
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [expr {[llength [$::block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $::build_dir/reports/congestion_eco.rpt

    # Rerouted nets can break the antenna rules again.
    set port_nets {}
    foreach net [port_buffer_nets] {
        if {[$net isDoNotTouch]} {
            lappend port_nets $net
            $net setDoNotTouch 0
        }
    }
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    foreach net $port_nets {
        $net setDoNotTouch 1
    }
    global_connect
    detailed_placement
    filler_placement $::fill_cells
    global_connect
    detailed_route -output_drc $::build_dir/reports/eco_drc.rpt \
        -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer -verbose 1
    check_antennas -report_file $::build_dir/reports/eco_antenna.rpt
    check_placement
}
route_changes $before
extract_routed eco

# Loads on the ECO's own routing. A cell that the ECO adds is legalized where the placement
# has room, which can be far from where the repair put it, and its wire then runs longer than
# the global route said (a buf_1 on a scan hop drove 368 fF of its 300 fF on the first base of
# release 1.6). Slew and load limits are repaired again on the extraction, ahead of the SRAM
# clock rounds, since the rerouting moved a bank's lead out of its window (second base of
# release 1.6). A pin still over its limit at the end fails the stage.
proc load_violations {} {
    expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}
}
set eco_load_rounds 2
for {set load_round 1} {$load_round <= $eco_load_rounds} {incr load_round} {
    set over [load_violations]
    puts "eco loads: round $load_round, $over pins over their slew or load limit"
    if {!$over} {
        break
    }
    remove_fillers
    set before [cell_state]
    global_route -start_incremental
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    route_changes $before
    extract_routed eco
}

# SRAM clocks again on the ECO's own routing, until every lead lies inside the window. The
# first round also takes the clocks that keep less than the margin. Later rounds take only
# those outside the plan's window, each with its routed misses banned, since re-hanging a
# clock that is inside moved others' routes and lost it again in runs base6 and final1 of
# release 1.3, and with capture registers spread over 0.17 ns only a few places fit.
for {set round 1} {$round <= $eco_balance_rounds} {incr round} {
    set outside [srams_outside [expr {$round == 1}]]
    puts "sram clocks: round $round, [llength $outside] outside [lead_text [expr {$round == 1 ? $sram_window : $plan_window}]]"
    if {![llength $outside]} {
        break
    }
    remove_fillers
    set before [cell_state]
    global_route -start_incremental
    foreach sram $outside {
        balance_sram $sram
    }
    route_changes $before
    extract_routed eco
}

# loads after the SRAM clock rounds
set over [load_violations]
if {$over} {
    report_check_types -max_slew -max_capacitance -violators
    file delete -force $build_dir/eco.odb
    write_db $build_dir/eco_failed.odb
    puts "eco loads: FAIL, $over pins over their slew or load limit after $eco_load_rounds rounds"
    exit 1
}
puts "eco loads: none over their slew or load limit"

# The last round's choices are judged once more on its own routing and extraction, lead and
# slew alike. A clock outside the plan's 0 to 0.2 ns window less eco_lead_guard at each end, a
# slew over eco_sram_slew_max or a pin without a reading fails the stage. The rounds aim eco_lead_margin inside that window, but
# a bank whose capture registers' clocks spread over 0.1 ns can find no place that keeps the
# margin at both ends (u_buf_u2f.g_bank[0], 0.103 ns, in run base4 of release 1.3), so a clock
# inside the window but within the margin passes here and is marked, and the clock report
# judges it again on sign-off's extraction. Its database is then kept as eco_failed, so that make never takes
# it for a finished ECO.
set leads [sram_leads]
set failed {}
foreach sram $srams {
    set name [$sram getName]
    set lead [dict get $leads $name]
    set slew [get_property [sta::db_to_sta_pin [sram_clock_pin $sram]] slew_max]
    set faults {}
    foreach value [list {*}$lead $slew] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            lappend faults "no timing"
            set lead {0.0 0.0}
            set slew 0.0
            break
        }
    }
    set note ""
    lassign $lead low high
    if {[lindex [sram_miss $lead {} {}] 0] > 0.0} {
        lappend faults OUTSIDE
    } elseif {[lindex [lead_miss $lead] 0] > 0.0} {
        set note ", within the margin"
    }
    if {$slew > $eco_sram_slew_max} {
        lappend faults [format "SLEW over %.3f ns" $eco_sram_slew_max]
    }
    puts [format "sram clocks: %s %s, slew %.3f ns, %s" $name [lead_text $lead] $slew \
        [expr {[llength $faults] ? [join $faults ", "] : "inside$note"}]]
    if {[llength $faults]} {
        lappend failed $name
    }
}
if {![llength $srams]} {
    lappend failed "no SRAM found"
}
puts "sram clocks: [llength $failed] of [llength $srams] outside [lead_text $plan_window] or over the slew after the ECO"
if {[llength $failed]} {
    file delete -force $build_dir/eco.odb
    write_db $build_dir/eco_failed.odb
    puts "sram clocks: FAIL after [expr {$round - 1}] of $eco_balance_rounds rounds: [join $failed {, }]"
    exit 1
}

report_stage eco
save_stage eco
write_verilog $build_dir/eco.v
