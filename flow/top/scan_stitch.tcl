# the top's gclk scan flops are cut into 48 segments, one ahead of each tile chain:
# scan_in[6t+j] feeds a segment, whose last flop feeds scan_in[j] of tile t, whose
# scan_out[j] drives scan_out[6t+j] as the netlist has it. Each column's flops are
# split between its north and south tile by height, and each half between the tile's
# six chains, walking the spine in bands so that neighbours in a chain are near. The
# fill stages form a chain of their own on fill_clk. Chains invert at every flop,
# since SDFH has only QN.
source flow/top/scan_domains.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]
set tile_chains 6

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine order over bands of the given height
proc walk {insts} {
    set keyed [lmap inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $::band}]
        list $row [expr {$row % 2 ? -$x : $x}] $inst
    }]
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc split_by {insts index parts} {
    set sorted [lsort -integer -index 0 [lmap inst $insts { list [lindex [centre $inst] $index] $inst }]]
    set size [expr {([llength $sorted] + $parts - 1) / $parts}]
    set result {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend result [lmap entry [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] { lindex $entry 1 }]
    }
    return $result
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# threads members from the net of source to the iterm sink, which loses its old net.
proc thread {members source_net sink} {
    if {![llength $members]} return
    [[lindex $members 0] findITerm SI] connect $source_net
    foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
        [$next findITerm SI] connect [output_net $previous]
    }
    $sink disconnect
    $sink connect [output_net [lindex $members end]]
}

# the port behind a tile's scan input, through any buffers that placement added. The
# buffers are returned too, so that they can go once the tile pin no longer needs them.
proc port_net {sink} {
    set net [$sink getNet]
    set buffers {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![[$driver getMaster] isCore]} { return [list NULL {}] }
        set inputs [lmap iterm [$driver getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $inputs] != 1} { return [list NULL {}] }
        lappend buffers $driver
        set net [[lindex $inputs 0] getNet]
    }
    list $net $buffers
}

proc remove_unloaded {buffers} {
    foreach buffer $buffers {
        set output [lindex [lmap iterm [$buffer getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} return
        odb::dbInst_destroy $buffer
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

set gclk_flops {}
set fill_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_port $inst] {
        gclk { lappend gclk_flops $inst }
        fill_clk { lappend fill_flops $inst }
        default { error "scan stitch: [$inst getName] is a scan flop outside gclk and fill_clk" }
    }
}

# gclk chains through the tiles
set tiles [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "btu_tile"} continue
    set inst
}]
set columns [split_by $gclk_flops 0 4]
foreach tile $tiles {
    regexp {(\d+)$} [$tile getName] -> index
    set column [expr {$index % 4}]
    lassign [split_by [lindex $columns $column] 1 2] south north
    set half [expr {$index < 4 ? $north : $south}]
    set segments [split_by $half 0 $tile_chains]
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
        set sink [$tile findITerm "scan_in\[$chain\]"]
        lassign [port_net $sink] port_net buffers
        if {$port_net eq "NULL"} {
            error "scan stitch: [$tile getName]/scan_in\[$chain\] is not driven by a port"
        }
        set members [walk [lindex $segments $chain]]
        if {![llength $members]} continue
        thread $members $port_net $sink
        remove_unloaded $buffers
        puts "scan chain [[lindex [$port_net getBTerms] 0] getName]: [llength $members] top flops, then [$tile getName]"
    }
}

# fill chain
# the output port's net loses its tie cell and is driven through a buffer from the
# last flop, whose own net keeps its functional readers.
set members [walk $fill_flops]
set output [[$block findBTerm scan_fill_out] getNet]
foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} { error "scan stitch: scan_fill_out also feeds [[$iterm getInst] getName]" }
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
}
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_fill_out_buffer]
$buffer setLocation {*}[[lindex $members end] getLocation]
$buffer setPlacementStatus PLACED
[$buffer findITerm Y] connect $output
thread $members [[$block findBTerm scan_fill_in] getNet] [$buffer findITerm A]
puts "scan chain scan_fill_in: [llength $members] flops"
