source flow/top/corners.tcl
read_db $env(PREVIOUS)
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
set_dont_use $env(DONT_USE)
set block [ord::get_db_block]

# layers as routed
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# extracted wires
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(BUILD)/eco.spef
read_spef -corner SS $env(BUILD)/eco.spef
read_spef -corner FF $env(BUILD)/eco.spef

# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick when they are read, so they are read again on extracted wires.
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]

puts [format "eco before: setup %.1f ps (tns %.1f) at SS, hold %.1f ps (tns %.1f) at FF" \
    [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
    [worst_slack -min -corner FF] [total_negative_slack -min -corner FF]]

# port registers of gclk
# Sign-off holds every register on a port path within 5% of the period of their mean clock
# arrival. The tree is balanced on estimated wires, and the routed leaf nets of the node
# skid buffers, which run up to 130 um below their clock gates, came out 20 ps later.
set gclk_pins {}
foreach pin [all_registers -clock gclk -clock_pins] { dict set gclk_pins [get_full_name $pin] 1 }
# scan and test inputs are held by case analysis in the functional mode
set ports {}
foreach port [all_inputs] {
    if {![regexp {^(gclk|fill_clk|tck|tdi|tms|trst_n|scan_.*|test_mode)$} [get_name $port]]} { lappend ports $port }
}
set port_clock_pins {}
foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set inst [get_name [get_cells -of_objects $pin]]
    set clock_pin [get_pins -quiet $inst/CLK]
    if {$clock_pin eq "" || ![dict exists $gclk_pins [get_full_name $clock_pin]]} continue
    dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
}
puts "eco: [dict size $port_clock_pins] port registers on gclk"

proc port_arrivals {pins} {
    set arrivals {}
    dict for {name pin} $pins {
        dict set arrivals $name [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc mean {arrivals} {
    set sum 0.0
    dict for {name arrival} $arrivals { set sum [expr {$sum + $arrival}] }
    return [expr {$sum / [dict size $arrivals]}]
}

# the clock buffer on the way up from a register whose stage is slowest, below the first
# clock gate, so that one change moves only that gate's registers
proc slowest_stage {pin} {
    set best ""
    set best_delay 0.0
    set sink_arrival [get_property $pin arrival_max_rise]
    for {set level 0} {$level < 8} {incr level} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} break
        set inst [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $inst ref_name]]} break
        set input [get_pins [get_name $inst]/A]
        set input_arrival [get_property $input arrival_max_rise]
        set delay [expr {$sink_arrival - $input_arrival}]
        if {$delay > $best_delay && [next_size [get_property $inst ref_name]] ne ""} {
            set best [get_name $inst]
            set best_delay $delay
        }
        set pin $input
        set sink_arrival $input_arrival
    }
    return $best
}

proc next_size {master} {
    set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    set index [lsearch $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} { return "" }
    return [lindex $sizes [expr {$index + 1}]]
}

# other registers of gclk
# Before the clock gate copies, the latest of them hung on a 300 um branch below the ray
# write gate, whose delay was in the wire; neither a larger driver nor a clone for half of
# its sinks moved them by more than 4 ps. They are sized with the port registers below.
set other_clock_pins {}
dict for {name pin} $gclk_pins {
    if {[dict exists $port_clock_pins $name]} continue
    set clock_pin [get_pins $name]
    if {[get_name $clock_pin] ne "CLK"} continue
    dict set other_clock_pins $name $clock_pin
}
puts "eco: [dict size $other_clock_pins] other registers on gclk"

# late branches
# A port register later than the mean by more than 35 ps gets the slowest buffer above it
# sized up, one step a round. The margin leaves 12 ps of the limit for sign-off's extraction.
# Any other register more than 40 ps after that mean is treated alike, for the spread of
# gclk over both levels (target 90 ps, the tiles' registers lying about 45 ps early).
set margins [list $port_clock_pins 35.0 $other_clock_pins 40.0]
set resized {}
for {set round 0} {$round < 6} {incr round} {
    set arrivals [port_arrivals $port_clock_pins]
    set average [mean $arrivals]
    set targets {}
    foreach {pins margin} $margins {
        dict for {name arrival} [port_arrivals $pins] {
            if {$arrival - $average <= $margin} continue
            set buffer [slowest_stage [dict get $pins $name]]
            if {$buffer ne ""} { dict set targets $buffer 1 }
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set others [port_arrivals $other_clock_pins]
    puts [format "eco round %d: mean %.1f ps, port registers %+.1f to %+.1f ps, others up to %+.1f ps, %d buffers to size up" \
        $round $average [expr {$earliest - $average}] [expr {$latest - $average}] \
        [expr {[tcl::mathfunc::max {*}[dict values $others]] - $average}] [dict size $targets]]
    if {![dict size $targets]} break
    foreach buffer [dict keys $targets] {
        set inst [get_cells $buffer]
        set master [next_size [get_property $inst ref_name]]
        replace_cell $inst $master
        dict set resized $buffer $master
    }
}
set arrivals [port_arrivals $port_clock_pins]
set average [mean $arrivals]
set others [port_arrivals $other_clock_pins]
puts [format "eco: %d clock buffers sized up; port registers %+.1f to %+.1f ps about their mean at SS, others %+.1f to %+.1f ps" \
    [dict size $resized] [expr {[tcl::mathfunc::min {*}[dict values $arrivals]] - $average}] \
    [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $average}] \
    [expr {[tcl::mathfunc::min {*}[dict values $others]] - $average}] \
    [expr {[tcl::mathfunc::max {*}[dict values $others]] - $average}]]

# tile clock pins
# Sign-off times each tile by its view, but the spread over both levels takes in the
# tiles' own trees. The top's tree brought the eight tile clock pins in 45 ps apart,
# since it balances them as single sinks against thousands of registers. Each tile pin
# hangs alone on a leaf buffer, whose size and net are chosen below until the mean
# rising arrival of the tile's registers lies within 6 ps of the target. An early pin
# with nothing better gets a smallest buffer of its own ahead of its leaf. The arrivals
# are nominal, as the spread is judged.
set tile_liberty [lindex [lsearch -all -inline -glob $env(LIB_FILES) *btu_tile_SS.lib] 0]
# The tile's own tree spans 209 to 251 ps on the rising edge and 215 to 275 ps on the
# falling one at the sharpest input slew, and up to 50 ps more at a slow one, while the
# top's registers are clocked about 20 ps sooner on the falling edge than on the rising
# one. Balanced on the rising pin arrival plus a fixed tile delay, one build's spread over
# both levels was 58.6 ps rising and 97.7 ps falling. Each tile is therefore balanced on
# its registers' mean rising arrival, its pin's arrival plus its own tree at the pin's
# slew, and the target is the one at which the larger of the two spreads, over the top's
# registers and every tile's span at both edges, is least.
proc tile_table {liberty arc_type table} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set arc [string first $arc_type $text [string first {pin("clk")} $text]]
    if {$arc < 0} { error "$liberty: clk has no $arc_type" }
    set start $arc
    for {set index 0} {$index <= $table} {incr index} {
        if {![regexp -start $start -indices {cell_(?:rise|fall)\(([A-Za-z0-9_]+)\)\s*\{\s*values\("([^"]+)"} $text match name values]} {
            error "$liberty: unreadable $arc_type table $table"
        }
        set start [lindex $match 1]
    }
    set template [string range $text {*}$name]
    set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"}]
    if {![regexp $pattern $text -> slews]} {
        error "$liberty: no index of $template"
    }
    return [list [split $slews ,] [split [string range $text {*}$values] ,]]
}
proc table_value {table slew} {
    lassign $table slews values
    set last [expr {[llength $slews] - 1}]
    for {set index 0} {$index < $last - 1 && $slew > [lindex $slews [expr {$index + 1}]]} {incr index} {}
    set x0 [lindex $slews $index]
    set x1 [lindex $slews [expr {$index + 1}]]
    set y0 [lindex $values $index]
    set y1 [lindex $values [expr {$index + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
foreach edge {rise fall} table {0 1} {
    set tile_tables($edge) [list [tile_table $tile_liberty min_clock_tree_path $table] \
        [tile_table $tile_liberty max_clock_tree_path $table]]
}
set half_period [expr {[get_property [get_clocks gclk] period] / 2.0}]

# the span of a tile's registers on each edge, and their mean rising arrival
proc tile_spans {pin} {
    set arrival(rise) [get_property $pin arrival_max_rise]
    set arrival(fall) [expr {[get_property $pin arrival_max_fall] - $::half_period}]
    set slew(rise) [get_property $pin slew_max_rise]
    set slew(fall) [get_property $pin slew_max_fall]
    set spans {}
    foreach edge {rise fall} {
        lassign $::tile_tables($edge) early late
        dict set spans $edge [list [expr {$arrival($edge) + [table_value $early $slew($edge)]}] \
            [expr {$arrival($edge) + [table_value $late $slew($edge)]}]]
    }
    lassign [dict get $spans rise] first last
    dict set spans mean [expr {($first + $last) / 2.0}]
    return $spans
}

proc spread_target {registers tile_pins} {
    foreach edge {rise fall} {
        set arrivals {}
        dict for {name pin} $registers {
            if {$edge eq "rise"} {
                lappend arrivals [get_property $pin arrival_max_rise]
            } else {
                lappend arrivals [expr {[get_property $pin arrival_max_fall] - $::half_period}]
            }
        }
        set low($edge) [tcl::mathfunc::min {*}$arrivals]
        set high($edge) [tcl::mathfunc::max {*}$arrivals]
    }
    # each tile's span about its mean rising arrival
    set offsets {}
    foreach pin $tile_pins {
        set spans [tile_spans $pin]
        set mean [dict get $spans mean]
        foreach edge {rise fall} {
            lassign [dict get $spans $edge] first last
            lappend offsets [list $edge [expr {$first - $mean}] [expr {$last - $mean}]]
        }
    }
    set start [mean [port_arrivals $registers]]
    set best $start
    set best_spread 1e9
    for {set step -240} {$step <= 240} {incr step} {
        set target [expr {$start + 0.25 * $step}]
        foreach edge {rise fall} { set top($edge) $high($edge); set bottom($edge) $low($edge) }
        foreach offset $offsets {
            lassign $offset edge first last
            set top($edge) [expr {max($top($edge), $target + $last)}]
            set bottom($edge) [expr {min($bottom($edge), $target + $first)}]
        }
        set spread [expr {max($top(rise) - $bottom(rise), $top(fall) - $bottom(fall))}]
        if {$spread < $best_spread - 1e-6 || ($spread < $best_spread + 1e-6 && abs($target - $start) < abs($best - $start))} {
            set best $target
            set best_spread $spread
        }
    }
    return [list $best $best_spread]
}

set leaf_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == btu_tile" *] -filter "name == clk"]
set dbu [$block getDbUnitsPerMicron]
set_timing_derate -cell_delay -net_delay -early 1.0
set_timing_derate -cell_delay -net_delay -late 1.0

proc leaf_of {pin} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
        error "eco: [get_full_name $pin] does not hang alone on its clock buffer"
    }
    get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]
}

proc tile_late {pin target} {
    expr {[dict get [tile_spans $pin] mean] - $target}
}

# the largest distance of a tile from the target, and their sum
proc tile_cost {pins target} {
    set errors [lmap pin $pins { expr {abs([tile_late $pin $target])} }]
    list [tcl::mathfunc::max {*}$errors] [tcl::mathop::+ {*}$errors]
}

proc cost_below {cost best} {
    lassign $cost largest sum
    lassign $best best_largest best_sum
    expr {$largest < $best_largest - 0.5 || ($largest < $best_largest + 0.5 && $sum < $best_sum - 0.5)}
}

# tree nets within 100 um of a leaf that drive only clock buffers and no tile pin
proc leaf_sources {leaf} {
    set own [get_name [get_nets -of_objects [get_pins [get_name $leaf]/Y]]]
    lassign [[$::block findInst [get_name $leaf]] getLocation] x y
    set sources {}
    foreach net [get_nets -quiet clknet_*_gclk] {
        if {[get_name $net] eq $own} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} continue
        set buffers 1
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {![string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} { set buffers 0 }
        }
        if {!$buffers} continue
        lassign [[$::block findInst [get_name [get_cells -of_objects $driver]]] getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) > 100.0 * $::dbu} continue
        lappend sources $net
    }
    return $sources
}

proc move_leaf {leaf net} {
    set input [get_pins [get_name $leaf]/A]
    set present [get_nets -of_objects $input]
    if {[get_name $present] eq [get_name $net]} return
    disconnect_pin $present $input
    connect_pin $net $input
}

# the buffer above a tile leaf, if it can grow and drives only tile leaves
proc tile_parent {leaf} {
    set net [get_nets -of_objects [get_pins [get_name $leaf]/A]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { return "" }
    set parent [get_cells -of_objects $driver]
    set index [lsearch $::leaf_sizes [get_property $parent ref_name]]
    if {$index < 0 || $index == [llength $::leaf_sizes] - 1} { return "" }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set output [get_pins -quiet [get_name [get_cells -of_objects $load]]/Y]
        if {$output eq ""} { return "" }
        set next [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {[llength $next] != 1 || [get_property [get_cells -of_objects $next] ref_name] ne "btu_tile"} { return "" }
    }
    return $parent
}

# Each tile pin off its target by more than 6 ps takes, of every leaf size on its
# present net and on each tree net nearby, the one that brings the tiles closest to the
# target: the largest distance first, then the sum, since a leaf also loads the branch
# of its neighbours. A leaf at the end of a long wire can come later with a larger
# size, and on one build three tiles hung 130 um from their branch buffer stayed 17 ps
# late on every size; one of them came within 6 ps on a branch 63 um away.
set tile_buffers {}
for {set round 0} {$round < 6} {incr round} {
    lassign [spread_target [dict merge $port_clock_pins $other_clock_pins] $tile_pins] target least_spread
    set steps 0
    set report {}
    foreach pin $tile_pins {
        set tile [get_name [get_cells -of_objects $pin]]
        set late [tile_late $pin $target]
        if {abs($late) <= 6.0} {
            lappend report [format "%s %+.1f" $tile $late]
            continue
        }
        set leaf [leaf_of $pin]
        set input [get_pins [get_name $leaf]/A]
        set home [get_nets -of_objects $input]
        set master [get_property $leaf ref_name]
        set best [list [tile_cost $tile_pins $target] $home $master]
        foreach net [concat [list $home] [leaf_sources $leaf]] {
            move_leaf $leaf $net
            foreach size $leaf_sizes {
                replace_cell $leaf $size
                set cost [tile_cost $tile_pins $target]
                if {[cost_below $cost [lindex $best 0]]} { set best [list $cost $net $size] }
            }
        }
        lassign $best cost net size
        move_leaf $leaf $net
        replace_cell $leaf $size
        set late [tile_late $pin $target]
        if {[get_name $net] ne [get_name $home] || $size ne $master} {
            puts [format "eco: %s leaf %s %s on %s" $tile [get_name $leaf] $size [get_name $net]]
            dict set resized [get_name $leaf] $size
            incr steps
        } elseif {$late > 6.0 && [set parent [tile_parent $leaf]] ne ""} {
            # a buffer that feeds only tile leaves moves those tiles alone
            set index [lsearch $leaf_sizes [get_property $parent ref_name]]
            replace_cell $parent [lindex $leaf_sizes [expr {$index + 1}]]
            dict set resized [get_name $parent] [get_property $parent ref_name]
            incr steps
        } elseif {$late < -6.0 && ![dict exists $tile_buffers $tile]} {
            # an early pin with no later net nearby gets a buffer of its own ahead of its leaf
            lassign [[$::block findInst [get_name $leaf]] getLocation] x y
            set buffer [insert_buffer -buffer_cell [lindex $leaf_sizes 0] -load_pins [list [get_full_name $input]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clkbuf_tile_delay -net_name clknet_tile_delay]
            dict set tile_buffers $tile [$buffer getName]
            dict set resized [$buffer getName] [lindex $leaf_sizes 0]
            incr steps
        }
        lappend report [format "%s %+.1f" $tile [tile_late $pin $target]]
    }
    puts [format "eco tile round %d: target %.1f ps (spread %.1f ps if all tiles met it), %s, %d leaf buffers changed" \
        $round $target $least_spread [join $report {, }] $steps]
    if {!$steps} break
}

# setup, hold and the new wires
# The last few setup misses after routing are a picosecond or two. They are sized, swapped
# or moved to a faster threshold; no buffer is added and the clock tree stays as it is.
# The earlier branches launch the skid buffers' data earlier, and they move the mean that
# the input budgets count from. Hold is then repaired at FF with 16 ps in hand. With 8 ps,
# sign-off read +8.8 ps against the +14 ps that the block held before the result merge
# change. Only the resized and new cells may move in the detailed
# placement. Every net on such a cell loses its wires, and the router connects those nets
# again around the rest. The timing is then read on a new extraction. Each round first
# and last repairs slew with 18% of the limit in hand, 262 ps of 320: sign-off read up to
# 15% more than the flow on the long nets across the tiles. Hold buffers that the rounds
# put in the north band drove such nets, 125 um long, at 280.8 and 276.2 ps by the flow,
# and at 320.5 and 317.8 ps by sign-off. Resized clock buffers and new cells route anew, so a
# round can leave a few misses, and further rounds, three at most, repair them on the
# routed wires. On one build the router took a 57 um net of the second round round the
# spine's congestion in 197 um, and its INVx2 drove it at 369 ps.
proc repair_round {round resized} {
    global block env
    uplevel #0 { source flow/common/constraints.tcl; set_propagated_clock [all_clocks] }
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
    repair_design -slew_margin $::slew_margin
    repair_timing -setup -setup_margin 5 -sequence "size,swap,vt_swap" -skip_last_gasp -max_passes 20
    repair_timing -hold -hold_margin 16 -max_buffer_percent 5 -warn_on_max_buffer_count
    repair_design -slew_margin $::slew_margin
    set changed {}
    foreach name [dict keys $resized] { dict set changed $name 1 }
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict set changed $name 1
            incr added
        } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
        }
    }
    puts [format "eco round %s: %d cells changed, %d of them added" $round [dict size $changed] $added]

    if {[dict size $changed]} {
        global_route -start_incremental
        set locked {}
        foreach inst [$block getInsts] {
            if {[dict exists $changed [$inst getName]]} continue
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        set nets {}
        foreach name [dict keys $changed] {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
            }
        }
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts "eco round $round: [dict size $nets] nets rerouted"
        global_route -end_incremental
        detailed_route -output_drc $env(BUILD)/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
        check_wiring
    }

    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $env(BUILD)/eco.spef
    read_spef -corner SS $env(BUILD)/eco.spef
    read_spef -corner FF $env(BUILD)/eco.spef
    uplevel #0 { source flow/common/constraints.tcl; set_propagated_clock [all_clocks] }
    puts [format "eco round %s: setup %.1f ps (tns %.1f) at SS, hold %.1f ps (tns %.1f) at FF" $round \
        [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
        [worst_slack -min -corner FF] [total_negative_slack -min -corner FF]]
}

# clock slew
# Sign-off holds the clock slew at every register to 60 ps at TT. One build's leaf net, which
# the router took 134 um round the congestion at the spine's north edge for ten registers
# within 24 um, missed it by 6 ps (84 ps at SS). The driver of every clock net whose
# registers see more than 60 ps at SS, about 47 ps at TT, is sized up one step a round.
proc clock_slew_sizing {} {
    set sized {}
    for {set round 0} {$round < 3} {incr round} {
        set drivers {}
        set worst 0.0
        foreach pin [all_registers -clock_pins] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} { set worst $slew }
            if {$slew <= 60.0} continue
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {$driver eq ""} continue
            set inst [get_cells -of_objects $driver]
            if {[next_size [get_property $inst ref_name]] eq ""} continue
            dict set drivers [get_name $inst] 1
        }
        puts [format "eco clock slew round %d: worst %.1f ps at SS, %d drivers to size up" $round $worst [dict size $drivers]]
        if {![dict size $drivers]} break
        foreach name [dict keys $drivers] {
            set inst [get_cells $name]
            set master [next_size [get_property $inst ref_name]]
            replace_cell $inst $master
            dict set sized $name $master
        }
    }
    return $sized
}

# percent of the slew limit that the repair rounds keep in hand
set slew_margin 18

proc worst_data_slew {} {
    set clock_pins {}
    foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
    set worst 0.0
    foreach inst [get_cells *] {
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $worst || [dict exists $clock_pins [get_full_name $pin]]} continue
            set worst $slew
        }
    }
    return $worst
}

proc worst_clock_slew {} {
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

# north band buffers
# The ray and node input nets run 130 to 190 um on M7 from their north pins, across the
# north tiles, to their first cell in the spine. Driven by the specification's BUFx2, they
# reached 0.35 ns of slew there against 0.32 ns, most of their load being coupling to the
# bus beside them, and sign-off's extraction read up to 38 ps more than the flow's on
# them. Every north input therefore gets a buffer below its pin, in the band of rows that
# placement kept empty, so that the long wire is driven from inside the block. Buffered
# only where the slew exceeded 0.20 ns, 925 of 1,547 nets, one net that the hold repair
# changed afterwards reached 0.322 ns at sign-off.
uplevel #0 { source flow/common/constraints.tcl; set_propagated_clock [all_clocks] }
set band_cell BUFx4_ASAP7_75t_L
set die_top [[$block getDieArea] yMax]
set tile_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "btu_tile"} continue
    [$inst getBBox] yMax
}]]
set band_rows [lmap row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $tile_top} continue
    list [$box yMin] [$box yMax]
}]
if {![llength $band_rows]} { error "eco: no rows in the north band" }
set band_y [expr {([tcl::mathfunc::min {*}[lmap row $band_rows { lindex $row 0 }]] + \
    [tcl::mathfunc::max {*}[lmap row $band_rows { lindex $row 1 }]]) / 2.0 / $dbu}]
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
set band_buffers {}
set band_worst 0.0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [[$term getBBox] yMax] != $die_top} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend loads $name
        set pin [get_pins $name]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set band_worst [expr {max($band_worst, $slew)}]
    if {![llength $loads]} continue
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    # the port buffers are dont_touch, which would stop the insertion
    set held [lmap iterm [$net getITerms] { if {![[$iterm getInst] isDoNotTouch]} continue; $iterm getInst }]
    foreach inst $held { $inst setDoNotTouch 0 }
    set buffer [insert_buffer -buffer_cell $band_cell -load_pins $loads -location [list $x $band_y] \
        -buffer_name band_buffer -net_name band_net]
    foreach inst $held { $inst setDoNotTouch 1 }
    $buffer setDoNotTouch 1
    dict set resized [$buffer getName] $band_cell
    lappend band_buffers [$buffer getName]
}
puts [format "eco: %d north input nets buffered in the band, their worst slew %.1f ps at SS before" \
    [llength $band_buffers] $band_worst]

set resized [dict merge $resized [clock_slew_sizing]]
repair_round a $resized
foreach round {b c d} {
    if {[worst_slack -max -corner SS] >= 0.0 && [worst_slack -min -corner FF] >= 2.0 && [worst_clock_slew] <= 60.0 && \
            [worst_data_slew] <= 320.0 * (1.0 - $slew_margin / 100.0)} break
    repair_round $round [clock_slew_sizing]
}
puts [format "eco: worst clock slew %.1f ps, worst data slew %.1f ps at SS" [worst_clock_slew] [worst_data_slew]]

set arrivals [port_arrivals $port_clock_pins]
set average [mean $arrivals]
set others [port_arrivals $other_clock_pins]
puts [format "eco: routed, port registers %+.1f to %+.1f ps about their mean at SS, others %+.1f to %+.1f ps" \
    [expr {[tcl::mathfunc::min {*}[dict values $arrivals]] - $average}] \
    [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $average}] \
    [expr {[tcl::mathfunc::min {*}[dict values $others]] - $average}] \
    [expr {[tcl::mathfunc::max {*}[dict values $others]] - $average}]]
puts [format "eco: setup %.1f ps (tns %.1f) at SS, hold %.1f ps (tns %.1f) at FF" \
    [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
    [worst_slack -min -corner FF] [total_negative_slack -min -corner FF]]

# tile pins on the routed wires, nominal as the spread is judged
set_timing_derate -cell_delay -net_delay -early 1.0
set_timing_derate -cell_delay -net_delay -late 1.0
lassign [spread_target [dict merge $port_clock_pins $other_clock_pins] $tile_pins] target least_spread
set report [lmap pin $tile_pins { format "%s %+.1f" [get_name [get_cells -of_objects $pin]] [tile_late $pin $target] }]
puts [format "eco: routed, tile target %.1f ps, %s" $target [join $report {, }]]

write_db $env(BUILD)/eco.odb
