read_db $env(DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $env(LEVEL)
set misses 0
proc um {value} { expr {double($value) / $::dbu} }
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}
proc pass {text} { puts "ok: $text" }

set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set cells [lmap inst [$block getInsts] { if {![[$inst getMaster] isCore]} continue; set inst }]

# A chain's last flop may also drive a functional output, so only scan outputs end a chain.
proc scan_output {term} {
    expr {[$term getIoType] eq "OUTPUT" && [string match scan*out* [$term getName]]}
}

# one step along a chain: the next scan flop, a tile's scan input, an output port, or
# a buffer whose output leads to one of those.
proc next_hop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
            return [list tile $iterm]
        }
    }
    foreach ports {0 1} {
        if {$ports} {
            foreach term [$net getBTerms] {
                if {[scan_output $term]} { return [list port [$term getName]] }
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![[$inst getMaster] isCore]} continue
            set outputs [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }]
            set inputs [lmap pin [$inst getITerms] { if {![$pin isInputSignal]} continue; set pin }]
            if {[llength $outputs] != 1 || [llength $inputs] != 1} continue
            set next [[lindex $outputs 0] getNet]
            if {$next eq "NULL"} continue
            if {[leads_on $next 12 $ports]} { return [list buffer $next] }
        }
    }
    return [list end {}]
}

# whether a net leads to a chain element through at most depth single-input cells.
proc leads_on {net depth ports} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return 1 }
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} { return 1 }
    }
    if {$ports} {
        foreach term [$net getBTerms] { if {[scan_output $term]} { return 1 } }
    }
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isCore]} continue
        set outputs [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }]
        set inputs [lmap pin [$inst getITerms] { if {![$pin isInputSignal]} continue; set pin }]
        if {[llength $outputs] != 1 || [llength $inputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
        if {[leads_on [[lindex $outputs 0] getNet] [expr {$depth - 1}] $ports]} { return 1 }
    }
    return 0
}

# follows a chain from a scan input and returns its flop count, where it ends (a port
# name, or a tile instance and its pin) and its last flop.
proc trace_chain {net} {
    set length 0
    set last ""
    while {$length < 100000} {
        lassign [next_hop $net] kind object
        switch $kind {
            flop {
                incr length
                set last $object
                set net [[$object findITerm QN] getNet]
                if {$net eq "NULL"} { return [list $length "" "" $last] }
            }
            buffer { set net $object }
            tile { return [list $length [$object getInst] [[$object getMTerm] getName] $last] }
            port { return [list $length $object "" $last] }
            default { return [list $length "" "" $last] }
        }
    }
    return [list $length "" "" $last]
}

# routing layers
set top_layer [expr {$level eq "tile" ? 5 : 7}]
if {[$block getMaxRoutingLayer] != $top_layer} {
    miss "$level routes up to layer [$block getMaxRoutingLayer], not M$top_layer"
} else {
    pass "$level routes up to M$top_layer"
}
foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[string range $layer 1 end] > $top_layer} { miss "pin [$term getName] on $layer, above M$top_layer" }
        }
    }
}

if {$level eq "tile"} {
    # utilization
    # the core holds the synthesized cells and the scan flops at 58%. Placement repair
    # adds buffers and sizes, which may take it up to 4 points higher.
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    if {$utilization < 54.0 || $utilization > 62.0} {
        miss [format "tile utilization %.1f%%, planned 58%% within 4 points" $utilization]
    } else {
        pass [format "tile utilization %.1f%%" $utilization]
    }

    # pins on the north edge
    set edge [$die yMax]
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set box [$term getBBox]
        if {[$box yMax] != $edge} { miss "tile pin [$term getName] is not on the north edge" }
    }

    # chains
    set out [open $env(CHAINS) w]
    for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
        lassign [trace_chain [$port getNet]] length end
        if {$end ne "scan_out\[$chain\]"} { miss "tile chain $chain ends at '$end', not scan_out\[$chain\]" }
        puts $out "$chain $length"
        pass "tile chain $chain: $length flops"
    }
    close $out
    if {$chain != 6} { miss "tile has $chain scan chains, planned 6" }
}

if {$level eq "top"} {
    set tiles [lmap inst $macros { if {[[$inst getMaster] getName] ne "btu_tile"} continue; set inst }]
    set srams [lmap inst $macros { if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue; set inst }]
    if {[llength $tiles] != 8 || [llength $srams] != 2} { miss "[llength $tiles] tiles and [llength $srams] SRAMs" }
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

    # the spine is the band of rows between the tile rows, the north band the rows above
    # the north tiles
    set tile_bottom [$die yMax]
    set tile_top [$die yMin]
    foreach tile $tiles {
        set tile_bottom [expr {min($tile_bottom, [[$tile getBBox] yMax])}]
        set tile_top [expr {max($tile_top, [[$tile getBBox] yMin])}]
    }
    set spine_bottom [$die yMax]
    set spine_top [$die yMin]
    set band_bottom [$die yMax]
    set band_top [$die yMin]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $tile_bottom && [$box yMax] <= $tile_top} {
            set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
            set spine_top [expr {max($spine_top, [$box yMax])}]
        } elseif {[$box yMin] > $centre_y} {
            set band_bottom [expr {min($band_bottom, [$box yMin])}]
            set band_top [expr {max($band_top, [$box yMax])}]
        } else {
            miss [format "row [$row getName] at %.3f um lies neither in the spine nor in the north band" [um [$box yMin]]]
        }
    }

    # orientation and channels
    set row_tiles {north {} south {}}
    foreach tile $tiles {
        set box [$tile getBBox]
        set side [expr {[$box yMin] > $centre_y ? "north" : "south"}]
        dict lappend row_tiles $side $tile
        set want [expr {$side eq "north" ? "MX" : "R0"}]
        if {[$tile getOrient] ne $want} { miss "[$tile getName] is [$tile getOrient], planned $want" }
        set channel [um [expr {$side eq "north" ? [$box yMin] - $spine_top : $spine_bottom - [$box yMax]}]]
        if {$channel > 10.0 || $channel < 0.0} { miss [format "[$tile getName] is %.2f um from the spine" $channel] }
    }
    dict for {side members} $row_tiles {
        set sorted [lsort -integer -index 0 [lmap tile $members { list [[$tile getBBox] xMin] $tile }]]
        foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
            set gap [expr {[um [[[lindex $right 1] getBBox] xMin]] - [um [[[lindex $left 1] getBBox] xMax]]}]
            if {$gap > 10.0 || $gap < 0.0} {
                miss [format "channel of %.2f um between [[lindex $left 1] getName] and [[lindex $right 1] getName]" $gap]
            } else {
                pass [format "channel of %.2f um between [[lindex $left 1] getName] and [[lindex $right 1] getName]" $gap]
            }
        }
    }

    # SRAM pins face each other across the spine's centre
    foreach sram $srams {
        set box [$sram getBBox]
        set west [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x}]
        foreach iterm [$sram getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            set facing [expr {$west ? [$box xMax] - [$pin xMax] : [$pin xMin] - [$box xMin]}]
            if {$facing > 0.1 * $dbu} {
                miss "[$sram getName]/[[$iterm getMTerm] getName] does not face the other SRAM"
                break
            }
        }
        if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} { miss "[$sram getName] is outside the spine" }
    }

    # keep-outs: no cell outside the spine but taps, fill and input buffers in the north
    # band, none within 2 um of an SRAM
    set halo [expr {2.0 * $dbu}]
    set band_cells {}
    set in_band {}
    foreach inst $cells {
        set box [$inst getBBox]
        if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} { lappend band_cells $inst }
    }
    foreach inst $band_cells { dict set in_band [$inst getName] 1 }
    set band_buffers 0
    foreach inst $band_cells {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        set fed 0
        if {[regexp {^(BUF|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
            if {$net ne "NULL"} {
                foreach term [$net getBTerms] { if {[$term getIoType] eq "INPUT"} { set fed 1 } }
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] && [dict exists $in_band [[$iterm getInst] getName]]} { set fed 1 }
                }
            }
        }
        if {$fed} {
            incr band_buffers
        } else {
            miss "[$inst getName] ($master) lies in the north band and is no input buffer"
        }
    }
    pass "north band: [llength $band_cells] cells, $band_buffers of them input buffers"
    foreach inst $cells {
        set box [$inst getBBox]
        if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} continue
        if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
            miss "[$inst getName] lies outside the spine"
            continue
        }
        foreach sram $srams {
            set keep [$sram getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && \
                [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                miss "[$inst getName] lies in the halo of [$sram getName]"
            }
        }
    }

    # pin sides
    set columns [lsort -integer -index 0 [lmap tile [dict get $row_tiles south] {
        list [[$tile getBBox] xMin] [[$tile getBBox] xMax]
    }]]
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        set box [$term getBBox]
        set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
            [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        switch -glob $name {
            gclk - rst_n - ray_* { set want north }
            node* { set want north }
            result* - tck - tms - tdi - tdo - trst_n - test_mode - scan_en - scan_in* - scan_out* { set want south }
            fill_in* - fill_clk - fill_rst_n - scan_fill_in { set want west }
            fill_out* - scan_fill_out { set want east }
            default { set want unplanned }
        }
        if {$side ne $want} { miss "pin $name is on the $side edge, planned $want"; continue }
        if {[regexp {^(node|result)(\d)_} $name -> bus column]} {
            lassign [lindex $columns $column] left right
            if {$x < $left || $x > $right} { miss "pin $name is not over column $column" }
        }
        if {$name in {gclk rst_n} && abs($x - $centre_x) > 2.0 * $dbu} { miss "pin $name is not at the centre" }
    }
    pass "[llength [$block getBTerms]] pins checked for their sides"

    # chains: each runs from scan_in[k] through top flops into a tile chain
    set tile_lengths {}
    set file [open $env(CHAINS)]
    foreach line [split [string trim [read $file]] \n] { dict set tile_lengths {*}$line }
    close $file
    set chains 0
    set longest 0
    for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
        lassign [trace_chain [$port getNet]] length tile tile_pin last
        if {$last ne "" && [string match *sync_stage1* [$last getName]]} { miss "chain $chain ends on [$last getName]" }
        if {$tile eq "" || ![regexp {scan_in\[(\d)\]} $tile_pin -> tile_chain]} {
            miss "chain $chain does not reach a tile"
            continue
        }
        set total [expr {$length + [dict get $tile_lengths $tile_chain]}]
        set longest [expr {max($longest, $total)}]
        if {$total > 2000} { miss "chain $chain holds $total flops" }
        incr chains
    }
    if {$chains != 48} { miss "$chains gclk chains reach a tile, planned 48" }
    lassign [trace_chain [[$block findBTerm scan_fill_in] getNet]] fill_length fill_end
    if {$fill_end ne "scan_fill_out"} { miss "fill chain ends at '$fill_end'" }
    pass "$chains gclk chains of at most $longest flops, fill chain of $fill_length flops"

    # flops kept off the chains
    foreach inst $cells {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match *sync_stage* [$inst getName]] || [string match u_tap.* [$inst getName]]} {
            miss "[$inst getName] is on a chain"
        }
    }
}

if {$misses} {
    puts "check_floorplan: $level has $misses misses"
    exit 1
}
puts "check_floorplan: $level meets the floorplan and scan targets"
