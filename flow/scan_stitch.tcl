# Scan chains

# Stitch by location, one chain for each clock domain's share of the ports.
# The AXI4-Lite flops fill a chain of their own (chain 0) and the core flops
# the other seven.
set_dft_config -max_chains 7 -clock_mixing no_mix -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan

set block [ord::get_db_block]
set reset_ports {rst_n axil_rst_n}
if {[$block findBTerm "scan_in\[8\]"] ne "NULL"} {
    error "scan stitching made more than eight chains"
}

proc scan_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {Q Q_N}} {
            if {[$iterm getNet] ne "NULL"} {
                return $iterm
            }
        }
    }
    error "[$inst getName] has no connected output"
}

proc scan_input_on {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    return NULL
}

# Trace a net back through buffers and inverters to a port
proc driving_port {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# A synchronizer's first stage takes a reset port on its data or reset pin
proc is_first_stage {inst reset_ports} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {D RESET_B SET_B} && [$iterm getNet] ne "NULL"} {
            if {[driving_port [$iterm getNet]] in $reset_ports} {
                return 1
            }
        }
    }
    return 0
}

# Walk each chain from its scan input and move a first stage off its end
for {set chain 0} {$chain < 8} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan chain $chain has no ports"
    }
    set flops {}
    set net [$in_port getNet]
    while {[set iterm [scan_input_on $net]] ne "NULL"} {
        lappend flops [$iterm getInst]
        set net [[scan_output [$iterm getInst]] getNet]
    }
    if {[$out_port getNet] ne $net} {
        error "scan chain $chain does not end on scan_out\[$chain\]"
    }
    set last [lindex $flops end]
    if {[llength $flops] > 1 && [is_first_stage $last $reset_ports]} {
        set first [lindex $flops 0]
        set before [lindex $flops end-1]
        set in_net [$in_port getNet]
        set last_net [[scan_output $last] getNet]
        set before_net [[scan_output $before] getNet]
        [$first findITerm SCD] disconnect
        [$last findITerm SCD] disconnect
        [$last findITerm SCD] connect $in_net
        [$first findITerm SCD] connect $last_net
        $out_port disconnect
        $out_port connect $before_net
        puts "scan: chain $chain moved [$last getName] from its end to its start"
    }
    puts "scan: chain $chain has [llength $flops] flops"
}

# Remove the tie cells that held the scan outputs before stitching, with
# the port buffers that the placer put behind them. Stitching moved the
# ports to the chains, so those buffers now drive a dangling net.
proc load_count {net} {
    return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {__(conb|buf|clkbuf|inv)_} [[$inst getMaster] getName]]} continue
        set loads 0
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
                incr loads [load_count [$iterm getNet]]
            }
        }
        if {$loads == 0} {
            puts "scan: removed [$inst getName], which drove nothing"
            odb::dbInst_destroy $inst
            foreach net $outputs {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
        }
    }
}

# Drive a net's loads through one buffer for each tile they lie in, and
# return the buffers' inputs, which stay on the net
proc buffer_by_tile {net tile master prefix} {
    set block [ord::get_db_block]
    set size [expr {round($tile * [$block getDbUnitsPerMicron])}]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend groups "[expr {$x / $size}] [expr {$y / $size}]" [list $iterm $x $y]
    }
    set count 0
    dict for {key members} $groups {
        set name ${prefix}_$count
        incr count
        set x 0
        set y 0
        foreach member $members {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block ${name}_net]
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
    }
    puts "scan: $count buffers of [$master getName] on [$net getName]"
}

# Build a tree for the scan enable, which reaches every flop: one buffer for
# each 150 um tile of flops, and one for each 750 um tile of those. Repair
# alone strings hundreds of buffers along such a net, and takes half an hour.
set enable [[$block findBTerm scan_en] getNet]
set database [ord::get_db]
buffer_by_tile $enable 150 [$database findMaster sky130_fd_sc_hd__buf_8] scan_enable_leaf
buffer_by_tile $enable 750 [$database findMaster sky130_fd_sc_hd__buf_16] scan_enable_branch
