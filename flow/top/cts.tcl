source flow/top/corners.tcl

# repair effort
# the layout tool's own setting, from the tool folder
if {[info exists env(EFFORT_HOOK)] && $env(EFFORT_HOOK) ne ""} { source $env(EFFORT_HOOK) }
read_db $env(PREVIOUS)
source flow/common/constraints.tcl
set_dont_use $env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# Every input must reach only buffers or inverters, and every output must be driven by
# one, as for the tile. A port that placement left on logic gets a buffer of its own
# beside its pin, on a new net that keeps the port's name. These buffers, and those that
# placement already put at the other ports, are marked dont_touch, since the repairs
# remove buffers that do nothing for timing and left node3_valid on logic.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
# the north band is kept for the ECO's buffers, so these stay in the spine
set spine_top [$core yMin]
set north_tiles [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "btu_tile" || [$inst getOrient] ne "MX"} continue
    [$inst getBBox] yMin
}]
foreach row [$block getRows] {
    set row_top [[$row getBBox] yMax]
    if {$row_top <= [tcl::mathfunc::min {*}$north_tiles]} { set spine_top [expr {max($spine_top, $row_top)}] }
}
set count 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in {gclk fill_clk tck}} continue
    set input [expr {[$term getIoType] eq "INPUT"}]
    set logic 0
    foreach iterm [$net getITerms] {
        if {$input == [$iterm isOutputSignal]} continue
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} {
        foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
        continue
    }

    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$count"]
    if {[$net getName] eq [$term getName]} { $net rename "port_net_$count" }
    set port_net [odb::dbNet_create $block [$term getName]]
    $term connect $port_net
    if {$input} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }
    set pin [$term getBBox]
    set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$port_buffer getWidth]))}]
    set y [expr {max([$core yMin], min([$pin yMin], $spine_top - [$port_buffer getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr count
}
puts "port buffers: $count added"
global_connect
detailed_placement

# clock wires
# the platform prices clock wires at 51 ohm/um, while the tree routes on M5 at 19
set_wire_rc -clock -layer M5
# The wire hook, from the tool folder, prices estimates by the extraction rules, which
# price the tree's trunks by the layers that they will be routed on; any set_wire_rc ends
# that, so the hook is sourced again after each.
if {[info exists env(WIRE_HOOK)] && $env(WIRE_HOOK) ne ""} { source $env(WIRE_HOOK) }

# tile insertion delay
# The tree builder balances the tile clock pins against the tile's own tree, which it
# reads from the tile's views. The figure is logged for the skew across both levels.
set insertion [tile_insertion_delay [lindex [lsearch -all -inline -glob $env(LIB_FILES) *btu_tile_SS.lib] 0]]
puts [format "tile insertion delay at SS: %.1f ps" $insertion]

# clock gate copies
# A gate whose registers lie far apart gets one copy for each group of them, placed at
# the group's centre, so that every gated branch stays local and the tree builder can
# balance it. The groups follow the registers' x, since the spine is 62 um high: a new
# group starts where the next register lies over 50 um east of the group's first. The
# copies share the gate's enable, whose paths the repairs below time.
set group_span [expr {50.0 * $dbu}]
set min_group 16
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [lsort -integer -index 0 [lmap iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        list [lindex [[$iterm getInst] getLocation] 0] $iterm
    }]]
    set groups {}
    set group {}
    set group_start 0
    foreach sink $sinks {
        if {[llength $group] && [lindex $sink 0] - $group_start > $group_span} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} { set group_start [lindex $sink 0] }
        lappend group [lindex $sink 1]
    }
    if {[llength $group]} { lappend groups $group }
    # A group of a few stragglers joins its neighbour nearer in x instead of getting a copy
    # of its own: the tree builder balanced such copies coarsely, and on one build every
    # port register more than 45 ps late sat below a copy of one to five registers.
    set merged 1
    while {$merged && [llength $groups] > 1} {
        set merged 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            if {[llength $group] >= $min_group} continue
            if {$index == 0} {
                set into 1
            } elseif {$index == [llength $groups] - 1} {
                set into [expr {$index - 1}]
            } else {
                set here [lindex [[[lindex $group 0] getInst] getLocation] 0]
                set left [lindex [[[lindex [lindex $groups [expr {$index - 1}]] end] getInst] getLocation] 0]
                set right [lindex [[[lindex [lindex $groups [expr {$index + 1}]] 0] getInst] getLocation] 0]
                set into [expr {$here - $left <= $right - $here ? $index - 1 : $index + 1}]
            }
            set joined [concat [lindex $groups $into] $group]
            set groups [lreplace $groups $into $into $joined]
            set groups [lreplace $groups $index $index]
            set merged 1
            break
        }
    }
    if {[llength $groups] < 2} continue

    set index 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        if {$index == 0} {
            $gate setLocation $centre_x $centre_y
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
            foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation $centre_x $centre_y
            $copy setPlacementStatus PLACED
            incr copies
        }
        incr index
    }
    puts [format "%s: %d groups of %s registers" [$gate getName] [llength $groups] [join [lmap group $groups { llength $group }] /]]
}
puts "clock gates: $copies copies"
global_connect
detailed_placement

# srams off the tree
# The tree builder would put both SRAMs on one macro tree with the tiles and clock them
# well before the registers around them. Their clock pins are cut here and joined to the
# register tree below.
set srams [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set inst
}]
foreach sram $srams {
    [$sram findITerm clk] disconnect
}

# trees
# gclk reaches the tiles, the spine registers and the clock gates; fill_clk and tck have
# their own trees. Skew is bounded well inside the specification's 100 ps so that the
# tiles' own skew fits beside it.
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
estimate_parasitics -placement
set tree_options {}
if {[info exists env(SKEW_OPTION)] && $env(SKEW_OPTION) ne ""} { set tree_options [list $env(SKEW_OPTION) 40] }
# The tree builder moves clock gates, and on one build it took three of the copies above
# 120 to 160 um from their registers, towards the spine's centre. The branch behind such
# a gate ran 224 um on one net and its port registers came 44 ps after their mean. The
# gates are therefore held in place while the tree is built.
set clock_gates [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set inst
}]
foreach gate $clock_gates { $gate setPlacementStatus FIRM }
clock_tree_synthesis -buf_list $tree_cells -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr root_only {*}$tree_options
foreach gate $clock_gates { $gate setPlacementStatus PLACED }

# srams on the register tree
# Each SRAM clock pin gets a buffer of its own, fed from the net that feeds the ungated leaf
# buffer whose registers sit closest to it, so the SRAM is clocked with the read and write
# registers at its pin edge. An SRAM clock pin loads as much as 50 registers, and hung on
# the leaf itself it made that leaf and both SRAMs 70 ps late. A leaf counts as ungated
# when only tree buffers lie between it and the gclk port.
proc ungated {driver} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "gclk"}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
    }
    return 0
}

foreach sram $srams {
    set pin [$sram findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_driver ""
    set best_distance 1e18
    foreach net [$block getNets] {
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver eq "" || !$registers || ![ungated $driver]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
                set best_driver $driver
            }
        }
    }
    if {$best eq ""} { error "cts: no register leaf for [$sram getName]" }
    set feed [[$best_driver findITerm A] getNet]
    $pin connect $feed
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list [$sram getName]/clk] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.0}]] \
        -buffer_name clkbuf_sram -net_name clknet_sram]
    puts [format "%s clk through %s from %s, beside leaf %s, %.1f um from its nearest register" \
        [$sram getName] [$buffer getName] [$feed getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# port budgets after the tree
# the budgets count from the mean clock arrival at the registers, which the SDC reads
# only once the tree stands
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
if {[info exists env(WIRE_HOOK)] && $env(WIRE_HOOK) ne ""} { source $env(WIRE_HOOK) }
estimate_parasitics -placement

report_clock_latency -include_internal_latency -digits 1 -corner SS
report_clock_skew -include_internal_latency -digits 1 -corner SS

# repair
# setup at the slow corner, then hold at the fast corner with a margin of 10 ps
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -warn_on_max_buffer_count
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts [format "cts: setup %.1f ps (tns %.1f) at SS, hold %.1f ps (tns %.1f) at FF" \
    [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
    [worst_slack -min -corner FF] [total_negative_slack -min -corner FF]]
report_clock_latency -include_internal_latency -digits 1 -corner SS
report_clock_latency -include_internal_latency -digits 1 -corner FF
report_clock_skew -include_internal_latency -digits 1 -corner SS
report_clock_skew -hold -include_internal_latency -digits 1 -corner FF
report_checks -path_delay max -corner SS -group_path_count 5 -format end > $env(BUILD)/cts_setup.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 >> $env(BUILD)/cts_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format end > $env(BUILD)/cts_hold.rpt
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 >> $env(BUILD)/cts_hold.rpt
report_design_area

write_db $env(BUILD)/cts.odb
write_def $env(BUILD)/cts.def
