# Timing ECO round

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

set round $::env(ECO_ROUND)
set out $::env(ECO_OUT)
file mkdir $out
set started [clock seconds]

proc progress {text} {
    puts [format "eco: %s (%d s)" $text [expr {[clock seconds] - $::started}]]
    flush stdout
}

# Read the start database
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
progress "$round: read $::env(ECO_START_ODB)"

# Give the cut layers the kit's resistance per cut. The technology LEF has
# none, so extraction would count every via as a short.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Sort a master into the classes that the touched count leaves out
proc cell_kind {master} {
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {__(fill|decap|tapvpwrvgnd|diode)_} [$master getName] -> kind]} {
        return [string map {tapvpwrvgnd tap} $kind]
    }
    return logic
}

# List every instance with its master, place and orientation
proc instance_list {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient] [cell_kind $master]]
    }
    return $cells
}

proc write_instance_list {cells file} {
    set stream [open $file w]
    puts $stream "name\tmaster\tx\ty\torient\tkind"
    dict for {name fields} $cells {
        puts $stream [join [list $name {*}$fields] \t]
    }
    close $stream
}

# Extract the wires for each corner with the kit's rules into the given files
proc extract_corners {files} {
    if {![info exists ::process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner X
    }
    set rules [dict create slow $::env(ECO_RCX_MAX) fast $::env(ECO_RCX_MIN)]
    foreach {corner spef} $files {
        extract_parasitics -ext_model_file [dict get $rules $corner]
        write_spef $spef
    }
}

# Name the start's parasitics as sign-off names them
proc start_spef_files {dir} {
    return [list slow [file join $dir ss_100C_1v60.spef] fast [file join $dir ff_n40C_1v95.spef]]
}

# Read the start's parasitics from files, or extract the routed result
proc read_parasitics {stage} {
    if {$stage eq "before"} {
        set ::spef_files [start_spef_files $::env(ECO_SPEF_DIR)]
    } else {
        set ::spef_files {}
        foreach corner {slow fast} {
            lappend ::spef_files $corner [file join $::out ${::round}_${stage}_$corner.spef]
        }
        extract_corners $::spef_files
    }
    foreach {corner spef} $::spef_files {
        read_spef -corner $corner $spef
    }
    progress "$::round: parasitics read ($stage)"
}

# Extract the start database in a run of its own, then stop. Extraction
# rewrites every stored wire as one continuous path, and the detailed router
# reads a turn into a point with an extension on such a path as one diagonal
# wire (DRT-1010), so the run that routes reads these files instead.
if {[info exists ::env(ECO_EXTRACT_ONLY)]} {
    file mkdir $::env(ECO_SPEF_DIR)
    extract_corners [start_spef_files $::env(ECO_SPEF_DIR)]
    progress "$round: start parasitics written to $::env(ECO_SPEF_DIR)"
    exit
}

# Worst slack, total negative slack and failing endpoints of one corner
proc slack_summary {scene side} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
    }
    return [list $worst $total $failing]
}

proc report_round {stage} {
    lassign [slack_summary slow max] wns tns failing
    progress [format "%s %s: setup at ss WNS %.3f ns, TNS %.3f ns, %d failing endpoints" \
        $::round $stage $wns $tns $failing]
    lassign [slack_summary fast min] wns tns failing
    progress [format "%s %s: hold at ff WNS %.3f ns, TNS %.3f ns, %d failing endpoints" \
        $::round $stage $wns $tns $failing]
    lassign [slack_summary slow min] wns tns failing
    progress [format "%s %s: hold at ss WNS %.3f ns, %d failing endpoints" $::round $stage $wns $failing]
    progress [format "%s %s: %d max transition, %d max capacitance violations" \
        $::round $stage [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -violators -format end \
        > [file join $::out ${::round}_${stage}_checks.rpt]
    report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 \
        > [file join $::out ${::round}_${stage}_setup.rpt]
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 3 \
        >> [file join $::out ${::round}_${stage}_setup.rpt]
    report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 \
        > [file join $::out ${::round}_${stage}_hold.rpt]
}

# Read the constraints once the wires are known: the port delays count from
# the register nearest the mean clock arrival
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(MISTLEY_SDC)
    set_propagated_clock [all_clocks]
}

# Time the start database
read_parasitics before
read_constraints
report_round before
set start_cells [instance_list]
write_instance_list $start_cells [file join $out ${round}_start_instances.tsv]
set antenna_start [check_antennas -report_file [file join $out ${round}_before_antennas.rpt]]
progress "$round before: $antenna_start antenna nets"

# List the nets over the transition or capacitance limit, with their pins
proc violating_nets {} {
    set file [file join $::out ${::round}_violators.rpt]
    report_check_types -max_slew -max_capacitance -violators -format end > $file
    set nets [dict create]
    set ::violating_pins [dict create]
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net eq ""} {
            error "eco: $::round: no net for violating pin $name"
        }
        set db_net [sta::sta_to_db_net $net]
        dict set nets [$db_net getName] $db_net
        dict incr ::violating_pins [$db_net getName]
    }
    close $stream
    return $nets
}

# Split a net list into clock nets and the rest
proc split_clock_nets {nets} {
    set clock [dict create]
    set signal [dict create]
    dict for {name net} $nets {
        if {[$net getSigType] eq "CLOCK"} {
            dict set clock $name $net
        } else {
            dict set signal $name $net
        }
    }
    return [list $signal $clock]
}

# Count what an edit added and resized since the last count
proc count_edits {{label ""}} {
    set added 0
    set resized 0
    set masters [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict set masters $name $master
        if {![dict exists $::edit_masters $name]} {
            incr added
        } elseif {[dict get $::edit_masters $name] ne $master} {
            incr resized
        }
    }
    set ::edit_masters $masters
    if {$label ne ""} {
        progress "$::round: $label: $added added, $resized resized"
    }
}

# Repair transitions and capacitance on the given nets alone. Every other
# signal net is held for the repair, so that it neither buffers nor resizes
# the drivers of nets within their limits.
proc repair_nets {nets margin} {
    set held {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $nets [$net getName]]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    progress "$::round: repairing [dict size $nets] nets, [llength $held] nets held"
    # Split wires over 1 mm on these nets: in run r19, scan_out[3] ran
    # 1,330 um from a buf_16 to its pin, 0.557 ns at the pin in sign-off,
    # and the repair without a length limit left it as it was (the driver
    # at its largest size); with the limit it put two buffers on it
    repair_design -slew_margin $margin -cap_margin $margin -max_wire_length 1000
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# Repair transitions and capacitance with each net's wire resistance and
# capacitance per unit length scaled by its ratio of extracted to estimated
# wire capacitance at ss (steps of 0.5, from 1 to 8). The violating nets'
# routes run far longer than the placement estimate that repair uses (run
# r13: 3 to 5 times on most of them, 1.2 times at the design's median), so
# repair resized their drivers and split few of them. Run r21's clean-up
# round found two nets at 6.6 and 5.1 times, which a cap of 5 repaired
# short: sign-off then read 19 pins over the limit, the worst five (up to
# 0.608 ns) on one of them, net8835 behind a buf_16.
proc wire_cap_ff {name} {
    return [expr {[[get_nets $name] wire_capacitance [sta::cmd_scene] max] * 1e15}]
}
proc scale_signal_rc {factor} {
    dict for {scene rc} $::base_signal_rc {
        lassign $rc res cap
        est::set_h_wire_signal_rc_cmd $scene [expr {$res * $factor}] [expr {$cap * $factor}]
        est::set_v_wire_signal_rc_cmd $scene [expr {$res * $factor}] [expr {$cap * $factor}]
    }
}
proc repair_nets_scaled {nets margin} {
    set ::base_signal_rc [dict create]
    foreach scene [sta::scenes] {
        dict set ::base_signal_rc $scene [list [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]]
    }
    set groups [dict create]
    dict for {name net} $nets {
        set extracted [wire_cap_ff $name]
        est::estimate_parasitic_net [sta::find_net $name]
        set estimated [wire_cap_ff $name]
        set ratio [expr {$estimated > 0 ? $extracted / $estimated : 1.0}]
        set factor [expr {min(8.0, max(1.0, round(2.0 * $ratio) / 2.0))}]
        dict lappend groups $factor $name
        progress [format "%s: %s wire %.1f fF extracted, %.1f fF estimated, scale %.1f" \
            $::round $name $extracted $estimated $factor]
    }
    foreach factor [lsort -real [dict keys $groups]] {
        set group [dict create]
        scale_signal_rc $factor
        foreach name [dict get $groups $factor] {
            dict set group $name [dict get $nets $name]
            est::estimate_parasitic_net [sta::find_net $name]
        }
        sta::delays_invalid
        repair_nets $group $margin
        count_edits "transitions and capacitance repaired on [dict size $group] nets at wire scale $factor"
    }
    scale_signal_rc 1.0
    sta::delays_invalid
}

# Bring each input port's buffers back beside the pin where every cell
# that they serve stands within 100 um of the pin and a buffer stands
# farther: such a buffer only lengthens the wires. In run r13 the reset
# synchronizer and its gates stand at the rst_n pin, but the pin's input
# buffer stayed 420 um east, where global placement had put it beside the
# gates' first place, and repair added a buffer half way: two long wires,
# 0.4 ns of the path to the synchronizer at ss, which sign-off times and
# the round does not (the flow's constraints leave the reset pins untimed).
# A port whose loads lie far from its pin keeps its repeaters.
proc pull_port_buffers {reach_um} {
    set block $::block
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set moved {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} {
            continue
        }
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        # The buffers from the pin on, first to last, and the pins that
        # they serve
        set buffers {}
        set loads {}
        set diodes {}
        set nets [list $net]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach each $nets {
                foreach iterm [$each getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set output [$inst getFirstOutput]
                    # A diode that the router put beside a far buffer's
                    # input goes with that buffer (run r21: rst_n's buffer
                    # stayed 366 um from its pin, since its diode counted
                    # as a far load)
                    if {[string match *__diode_* [[$inst getMaster] getName]]} {
                        lappend diodes [list $inst $each]
                        continue
                    }
                    if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
                        && $output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend buffers $inst
                        lappend next [$output getNet]
                    } else {
                        lappend loads $iterm
                    }
                }
            }
            set nets $next
        }
        if {![llength $buffers] || [llength $nets]} {
            continue
        }
        set near 1
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            if {abs($x - $px) + abs($y - $py) > $reach} {
                set near 0
            }
        }
        set far 0
        foreach inst $buffers {
            lassign [$inst getLocation] x y
            if {abs($x - $px) + abs($y - $py) > $reach} {
                set far 1
            }
        }
        if {!$near || !$far} {
            continue
        }
        # The last buffer first, each half way between its loads and the pin
        foreach inst [lreverse $buffers] {
            set sx 0.0
            set sy 0.0
            set count 0
            foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
                if {[$iterm getInst] eq $inst} {
                    continue
                }
                lassign [[$iterm getInst] getLocation] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr count
            }
            lassign [$inst getLocation] old_x old_y
            set x [expr {int(($sx / $count + $px) / 2)}]
            set y [expr {int(($sy / $count + $py) / 2)}]
            $inst setLocation $x $y
            lappend moved [$inst getName]
            progress [format "%s: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, a buffer of %s" $::round [$inst getName] \
                [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [$bterm getName]]
        }
        # Each diode beside the buffer whose input shares its net
        foreach pair $diodes {
            lassign $pair diode diode_net
            foreach iterm [$diode_net getITerms] {
                set inst [$iterm getInst]
                if {[lsearch -exact $buffers $inst] >= 0 && [$iterm isInputSignal]} {
                    lassign [$diode getLocation] old_x old_y
                    lassign [$inst getLocation] x y
                    $diode setLocation $x $y
                    lappend moved [$diode getName]
                    progress [format "%s: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, a diode of %s" $::round [$diode getName] \
                        [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                        [$bterm getName]]
                    break
                }
            }
        }
    }
    # Estimate the moved cells' nets from their new places, in place of
    # the extracted wires that they no longer have
    set nets {}
    foreach name $moved {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL RESET} && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    sta::delays_invalid
    return $moved
}

# Sort the start's violations into signal and clock nets
lassign [split_clock_nets [violating_nets]] start_violations start_clock_violations
set start_violating_pins $violating_pins
progress "$round before: [dict size $start_violations] signal nets and [dict size $start_clock_violations] clock nets over the transition or capacitance limit"

# Keep registers, latches and clock gates at their size, since no
# replacement cell may be used for them
set sequential {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isSequential] || [regexp {__s?dlclkp_} [$master getName]]} {
            lappend sequential [$master getName]
        }
    }
}
set_dont_use $sequential

# The flow's list of cells that no repair may use, the platform's too: its
# probe cells carry met5 shapes beside the grid (in run r18 the stage's setup
# repair took sky130_fd_sc_hd__probec_p_8 as a buffer twice, and sign-off's
# grid, LVS, DRC and routing checks failed at both), and its lpflow cells
# belong to other supplies. A session without the list stops here.
if {![info exists ::env(DONT_USE_CELLS)] || [llength $::env(DONT_USE_CELLS)] == 0} {
    error "eco: $round: DONT_USE_CELLS is not set"
}
if {[lsearch -glob $::env(DONT_USE_CELLS) *probec_p_8] < 0} {
    error "eco: $round: DONT_USE_CELLS leaves out the probe cells"
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep the clock buffers and inverters as they are. Registers, clock gates
# and macros stay free of dont_touch, since repair must buffer the nets into
# them; the dont_use above keeps the first two at size, and a macro has no
# other size.
set clock_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal] && ![$master isBlock] && [lsearch -exact $sequential [$master getName]] < 0
            && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr clock_cells
        }
    }
}
progress "$round: [llength $sequential] register and clock gate masters barred from use, $clock_cells clock buffers kept"

# Set the flow's routing layers and their adjustments
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1

# Estimate changed nets from their placement, and keep the extracted
# parasitics on every other net
estimate_parasitics -placement
foreach {corner spef} $spef_files {
    read_spef -corner $corner $spef
}
progress "$round: extracted parasitics kept on unchanged nets"

# Apply the round's own edits
set nothing_to_do 0
set edit_masters [dict create]
count_edits
source $::env(ECO_EDITS)

# Compare with the start database (defined ahead of the branch below: a
# round with nothing to do lists its touched instances too, and stopped
# on the missing procedure in run r18's clean-up round)
proc touched_cells {start_cells} {
    set current [instance_list]
    set touched [dict create]
    dict for {name fields} $current {
        if {![dict exists $start_cells $name]} {
            dict set touched $name [list added {*}$fields]
            continue
        }
        lassign [dict get $start_cells $name] master x y orient
        if {$master ne [lindex $fields 0]} {
            dict set touched $name [list resized {*}$fields]
        } elseif {$x != [lindex $fields 1] || $y != [lindex $fields 2] || $orient ne [lindex $fields 3]} {
            dict set touched $name [list moved {*}$fields]
        }
    }
    dict for {name fields} $start_cells {
        if {![dict exists $current $name]} {
            dict set touched $name [list removed {*}$fields]
        }
    }
    return $touched
}

# A round with nothing to do keeps the start database as it stands:
# nothing is legalized, routed or filled again
if {$nothing_to_do} {
    set markers unchanged
    set antennas unchanged
} else {

# Take out the filler cells and metal fill
remove_fillers
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
progress "$round: fill removed"

# Legalize the new, resized and moved cells alone, close to where the
# edits put them, with every unchanged cell locked
set displacement [expr {[info exists ::env(ECO_MAX_DISPLACEMENT)] ? $::env(ECO_MAX_DISPLACEMENT) : 50}]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$master eq [[$inst getMaster] getName] && $x == $new_x && $y == $new_y && $orient eq [$inst getOrient]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set free_places [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set free_places [$inst getName] [$inst getLocation]
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
progress "$round: legalizing with [llength $locked] cells locked, at most $displacement um"
# Widen the limit twice for cells that find no site, then give up
set failed 1
foreach limit [list $displacement [expr {2 * $displacement}] [expr {4 * $displacement}]] {
    set failed [catch {detailed_placement -max_displacement $limit} message]
    if {!$failed} {
        break
    }
    progress "$round: legalization within $limit um failed ($message)"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {$failed} {
    error "eco: $round: legalization failed within $limit um"
}
# Check sites and overlaps; the padding held the legalization above, and
# tie cells that decap insertion put against their neighbours before
# detailed routing would fail a padding check here (run r11: ten)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement
set moved 0
set farthest 0.0
dict for {name place} $free_places {
    lassign $place x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > 0} {
        incr moved
        set farthest [expr {max($farthest, $distance)}]
    }
}
progress [format "%s: legalized %d new, resized and moved cells within %s um, %d of them moved, at most %.1f um" \
    $round [dict size $free_places] $limit $moved $farthest]


# Open the wires of every net whose pins changed or moved, and of the nets
# that the round's edits name in eco_reroute (routed again as they stand)
set changed_nets [dict create]
if {[info exists ::eco_reroute]} {
    dict for {name net} $::eco_reroute {
        dict set changed_nets $name $net
    }
    progress "$round: [dict size $::eco_reroute] nets opened to be routed again as they stand"
}
dict for {name fields} [touched_cells $start_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
# The detailed router, started on a routed database, reads the stored wires
# of nets with a non-default rule wrongly and writes them back with segments
# missing (run r08's antenna round: 70 of 110 clock trunks open). Once any
# net is routed again here, those nets are opened too. Those whose pins did
# not change keep their guides from the flow's global route, so that the
# detailed router lays them where they were: routed afresh by the global
# router here, they moved the clock arrivals after the hold repair (a trial
# on run r13 ended 0.064 ns short of hold at ff on s_axis_tkeep, which the
# repair had left 0.05 ns over).
set kept_trunks {}
if {[dict size $changed_nets]} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $changed_nets [$net getName]]} {
            lappend kept_trunks $net
        }
    }
}
set opened_clocks 0
dict for {name net} $changed_nets {
    if {[$net getSigType] eq "CLOCK"} {
        incr opened_clocks
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Route the opened nets globally. The router skips every net that still has
# wires, so this routes the opened nets alone. Its incremental mode, on a
# database read from disk, was stopped after 28 minutes for 3,200 changed
# cells and after 5 for 500. Slack-driven ordering is left out, since it
# times the whole design again at each maze pass.
progress "$round: [dict size $changed_nets] nets opened ($opened_clocks clock nets), global routing started"
global_route -allow_congestion -critical_nets_percentage 0 -congestion_report_file [file join $out ${round}_congestion.rpt]
progress "$round: opened nets routed globally"

# Open the trunks on their own guides
set guides 0
foreach net $kept_trunks {
    set count [llength [$net getGuides]]
    if {!$count} {
        error "eco: $round: trunk [$net getName] has no guide"
    }
    incr guides $count
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    dict set changed_nets [$net getName] $net
}
progress "$round: [llength $kept_trunks] trunks opened on their $guides guides"

# Route in detail with the flow's settings
set route_args [list -or_seed $::env(OR_SEED) -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
proc route_in_detail {pass} {
    set report [file join $::out ${::round}_route_drc_$pass.rpt]
    progress "$::round: detailed routing pass $pass started"
    detailed_route -output_drc $report {*}$::route_args
    set markers 0
    if {[file exists $report]} {
        set markers [regexp -all -line {^\s*violation type:} [read [set stream [open $report]]]]
        close $stream
    }
    progress "$::round: detailed routing pass $pass left $markers violations"
    return $markers
}
set markers 0
if {[dict size $changed_nets]} {
    set markers [route_in_detail 1]
} else {
    progress "$round: no net changed, wires kept as they were"
}

# Repair antennas, up to three rounds (two left one net in run r13), with
# the flow's own diodes (flow/antenna_diode_lib.tcl). The global router's repair here left guides
# that the detailed router refused (DRT-0352 on run r07). Once this session
# has routed, the trunks were routed afresh above and keep their wires;
# otherwise the diode round routes them afresh itself.
set antennas [check_antennas -report_file [file join $out ${round}_antennas.rpt]]
if {$antennas > 0} {
    source $::env(MISTLEY_FLOW)/antenna_diode_lib.tcl
    set reroute_ndr [expr {[dict size $changed_nets] == 0}]
    for {set pass 1} {$pass <= 3 && $antennas > 0} {incr pass} {
        progress "$round: $antennas antenna nets, diodes $pass"
        set before $antennas
        set antennas [mistley_antenna_diodes ${round}_$pass $reroute_ndr $::env(ECO_DIODE_END_ITER)]
        set reroute_ndr 0
        set report $::env(REPORTS_DIR)/5_route_drc_diodes_${round}_$pass.rpt
        set markers 0
        if {[file exists $report]} {
            set markers [regexp -all -line {^\s*violation type:} [read [set stream [open $report]]]]
            close $stream
        }
        progress "$round: diode pass $pass left $markers routing violations and $antennas antenna nets"
        # A pass that leaves as many nets as it found stops the passes: the
        # diodes beside those pins do not count for the wire that breaks the
        # rule (run r19's stage: 6, then 6; its clean-up round: 1, 1, 1 at
        # 15 minutes a pass on four threads)
        if {$antennas >= $before && $markers == 0} {
            progress "$round: diode pass $pass changed nothing, no further pass"
            break
        }
    }
}
progress "$round: $antennas antenna nets left"

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
if {$::env(USE_FILL)} {
    density_fill -rules $::env(FILL_CONFIG)
}
progress "$round: fill placed"

}

# Write the results
write_db [file join $out 6_final.odb]
write_def [file join $out 6_final.def]
write_verilog [file join $out 6_final.v]
write_instance_list [instance_list] [file join $out ${round}_instances.tsv]
progress "$round: results written to $out"
if {$nothing_to_do} {
    progress "$round: nothing to do, the start database stands as this round's result"
}

# List the instances touched against the start database
set counts [dict create added 0 resized 0 moved 0 removed 0]
set diodes 0
set stream [open [file join $out ${round}_touched.tsv] w]
puts $stream "change\tname\tmaster\tx\ty\torient\tkind"
dict for {name fields} [touched_cells $start_cells] {
    lassign $fields change master x y orient kind
    if {$kind eq "diode" && $change eq "added"} {
        incr diodes
    }
    if {$kind ni {fill tap decap diode}} {
        dict incr counts $change
        puts $stream [join [list $change $name {*}[lrange $fields 1 end]] \t]
    }
}
close $stream
set logic 0
dict for {name fields} $start_cells {
    if {[lindex $fields 4] ni {fill tap decap diode}} {
        incr logic
    }
}
set total [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved] + [dict get $counts removed]}]
progress [format "%s touched: %d added, %d resized, %d moved, %d removed, %d in all, %.2f%% of %d instances (fill, tap, decap and diode aside); %d diodes added" \
    $round [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] \
    $total [expr {100.0 * $total / $logic}] $logic $diodes]

# Time the routed result
read_parasitics after
report_round after
progress "$round: $markers routing violations, $antennas antenna nets, done"
