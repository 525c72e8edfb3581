# Block pins by edge and layer

puts "pins: reading $::env(PINS_ODB)"
read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Name the die edge that a pin shape touches, or none for an inner shape
proc edge_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    }
    return inside
}

puts "pins: die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] um"

# Group signal pin shapes by edge, layer and bus
set groups [dict create]
set supplies [dict create]
set signals 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bus [regsub {\[[0-9]+\]$} $name {}]
    set net [$bterm getNet]
    set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        error "pin $name has no shape"
    }
    if {!$supply} {
        incr signals
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edge [edge_of $box]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set along [expr {$edge in {west east} ? $y : $x}]
            if {$supply} {
                dict lappend supplies [list $name $layer] [list $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                dict lappend groups [list $edge $layer $bus [$bterm getIoType]] [list $name $along]
            }
        }
    }
}
puts "pins: $signals signal pins"

# Print each bus with its span along the edge
foreach edge {west north east south inside} {
    set total 0
    foreach key [lsort [dict keys $groups]] {
        lassign $key group_edge layer bus direction
        if {$group_edge ne $edge} continue
        set positions {}
        foreach shape [dict get $groups $key] {
            lappend positions [lindex $shape 1]
        }
        set count [llength $positions]
        incr total $count
        puts [format "pins: edge=%s layer=%s bus=%s direction=%s count=%d from=%s to=%s" $edge $layer $bus \
            [string tolower $direction] $count [microns [tcl::mathfunc::min {*}$positions]] \
            [microns [tcl::mathfunc::max {*}$positions]]]
    }
    if {$total} {
        puts "pins: edge=$edge total=$total"
    }
}

# Print the supply pins with their sizes and spacing
foreach key [lsort [dict keys $supplies]] {
    lassign $key name layer
    set shapes [dict get $supplies $key]
    set widths {}
    set lengths {}
    set centres {}
    set edges [dict create]
    foreach shape $shapes {
        lassign $shape edge x0 y0 x1 y1
        dict incr edges $edge
        set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
        lappend widths [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
        lappend lengths [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
        lappend centres [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    }
    set centres [lsort -integer $centres]
    set pitches {}
    for {set i 1} {$i < [llength $centres]} {incr i} {
        lappend pitches [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
    }
    puts [format "pins: supply=%s layer=%s shapes=%d position={%s} width=%s length=%s to %s centres=%s to %s pitch=%s to %s" \
        $name $layer [llength $shapes] $edges [microns [tcl::mathfunc::max {*}$widths]] \
        [microns [tcl::mathfunc::min {*}$lengths]] [microns [tcl::mathfunc::max {*}$lengths]] \
        [microns [lindex $centres 0]] [microns [lindex $centres end]] \
        [microns [tcl::mathfunc::min {*}$pitches]] [microns [tcl::mathfunc::max {*}$pitches]]]
}
puts "pins: done"
