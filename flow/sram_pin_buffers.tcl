# Buffers beside the SRAM address pins

# The run-time LEF gives each SRAM input a gate area of 0.06 um2, so a long
# wire that ends on an address pin breaks the antenna side-area rule on met4,
# and in run r07 five rounds of diodes left two such nets over it. A buffer
# beside the pin takes the long wire on its own gate, which has the area and
# the diodes that the rule counts, and leaves the macro pin a short stub.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int($::env(MISTLEY_SRAM_PIN_REACH_UM) * $dbu)}]
set inserted 0
set checked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![regexp {^addr[01]\[} $pin_name] || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr checked
        lassign [$iterm getAvgXY] found x y
        # The driver's distance from the pin
        set far 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lassign [[$other getInst] getLocation] dx dy
                set far [expr {abs($dx - $x) + abs($dy - $y)}]
            }
        }
        if {$far < $reach} continue
        # Just outside the macro's edge nearest the pin
        set edges [list \
            [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - 5 * $dbu}] $y] \
            [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + 5 * $dbu}] $y] \
            [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - 5 * $dbu}]] \
            [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + 5 * $dbu}]]]
        set best inf
        foreach {gap point} $edges {
            if {$gap < $best} {
                set best $gap
                set spot $point
            }
        }
        set pin {}
        foreach candidate [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $candidate name] eq $pin_name} {
                lappend pin $candidate
            }
        }
        if {[llength $pin] != 1} {
            error "sram_pin_buffers: [$inst getName]/$pin_name not found in the timer"
        }
        insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__buf_4 \
            -location [list [ord::dbu_to_microns [lindex $spot 0]] [ord::dbu_to_microns [lindex $spot 1]]] \
            -buffer_name sram_pin_buffer_$inserted -net_name sram_pin_net_$inserted
        incr inserted
    }
}
puts "sram_pin_buffers: $inserted of $checked SRAM address pins buffered beside the macro"
if {!$checked} {
    error "sram_pin_buffers: no SRAM address pin found"
}
