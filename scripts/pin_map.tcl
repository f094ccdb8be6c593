read_db $env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# each bus by edge and layer, with its span along the edge
set groups {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set bus [regsub {\[\d+\]$} [$term getName] {}]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list \
                north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
            set edge ""
            foreach {side distance} $distances {
                if {$edge eq "" || $distance < $nearest} { set edge $side; set nearest $distance }
            }
            set along [expr {$edge in {north south} ? $x : $y}]
            set key [list $bus $edge [[$box getTechLayer] getName]]
            if {[dict exists $groups $key]} {
                lassign [dict get $groups $key] low high count
                dict set groups $key [list [expr {min($low, $along)}] [expr {max($high, $along)}] [incr count]]
            } else {
                dict set groups $key [list $along $along 1]
            }
        }
    }
}

set out [open $env(OUT) w]
puts $out ".. list-table:: Pins of [$block getName], from [file tail $env(DB)]"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - Port"
puts $out "     - Edge"
puts $out "     - Layer"
puts $out "     - Pins"
puts $out "     - From (um)"
puts $out "     - To (um)"
set rows {}
dict for {key span} $groups {
    lassign $key bus edge layer
    lassign $span low high count
    lappend rows [list [lsearch {north south west east} $edge] $low $bus $edge $layer $high $count]
}
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row order low bus edge layer high count
    puts $out "   * - ``$bus``"
    puts $out "     - $edge"
    puts $out "     - $layer"
    puts $out "     - $count"
    puts $out [format "     - %.3f" [expr {double($low) / $dbu}]]
    puts $out [format "     - %.3f" [expr {double($high) / $dbu}]]
}
close $out
