# writes the bump feed points of the top's supply mesh as signoff's power.sources.
# bumps sit on a 50 um grid from the die's lower left corner, offset by half a pitch,
# alternating VDD and VSS in both directions. Each bump is a 16 um pad, and feeds its
# net at points on every M9 strap of that net under the pad.
read_db $env(PDN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bump_pitch 50.0
set pad_half 8.0
set point_offsets {-6.0 -2.0 2.0 6.0}

set straps {}
foreach net {VDD VSS} {
    dict set straps $net {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
        }
    }
}

set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set column 0} {($column + 0.5) * $bump_pitch < $die_width} {incr column} {
    for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {($column + 0.5) * $bump_pitch}]
        set y [expr {($row + 0.5) * $bump_pitch}]
        set fed 0
        foreach strap [dict get $straps $net] {
            lassign $strap strap_x bottom top
            if {abs($strap_x - $x) > $pad_half} continue
            foreach offset $point_offsets {
                set point_y [expr {$y + $offset}]
                if {$point_y < $bottom || $point_y > $top} continue
                dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                incr fed
            }
        }
        if {!$fed} { error "bump at ($x, $y) has no $net strap under its pad" }
        dict incr bumps $net
    }
}

set out [open $env(SOURCES) w]
puts $out "\[power\]"
foreach net {VDD VSS} {
    puts $out "sources.$net = \["
    puts $out "  [join [dict get $points $net] ",\n  "]"
    puts $out "\]"
    puts "bump sources: $net has [dict get $bumps $net] bumps, [llength [dict get $points $net]] points"
}
close $out
