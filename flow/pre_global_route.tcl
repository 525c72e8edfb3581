# Before global routing

# Keep tie cells off their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Reserve routing space on the lower layers. Set here rather than at the
# floorplan, because the placer reads the same figures and inflates cells.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1

# Give the clock trunks double width and spacing. Leaf nets keep the
# default rule, since they are short and reach every register.
create_ndr -name clock_trunk \
    -width {met3 0.6 met4 0.6 met5 1.6} \
    -spacing {met1 0.28 met2 0.28 met3 0.6 met4 0.6 met5 3.2}
# Half perimeter of a net's pins, in um
proc mistley_span_um {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

# Trunks shorter than MISTLEY_TRUNK_SPAN_UM keep the default rule: the roots
# of the gated register-file trees lie in its densest part, and double width
# there left 100 overflows in run r08's first global route
set block [ord::get_db_block]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set trunks 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    set branches {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(clk)?buf_|__clkdlybuf} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend branches [$output getNet]
                }
            }
        } else {
            incr sinks
        }
    }
    if {[llength $branches] && !$sinks && [mistley_span_um $net] >= $::env(MISTLEY_TRUNK_SPAN_UM)} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
    lappend queue {*}$branches
}
puts "pre_global_route: clock_trunk rule on $trunks nets"
