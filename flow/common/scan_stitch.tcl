# Chains are cut from one serpentine walk over the placed scan flops, row band by row
# band, so neighbours in a chain are neighbours on the die. Each chain runs from
# scan_in[k] to scan_out[k] and inverts at every flop, since SDFH has only QN.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_um * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set flops [lmap entry $flops { lindex $entry 2 }]
set count [llength $flops]
if {!$count} { error "scan stitch: no scan flops" }

set buffer [$db findMaster $scan_out_buffer]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # the first flop reads the chain's input port
    set input [[$block findBTerm "${scan_in_port}\[$chain\]"] getNet]
    [[lindex $members 0] findITerm SI] connect $input

    # each later flop reads the one before it
    foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$previous getName]"]
            [$previous findITerm QN] connect $net
        }
        [$next findITerm SI] connect $net
    }

    # The output port's net loses its tie cell and is driven through a buffer
    # from the last flop, whose own net keeps its functional readers.
    set output [[$block findBTerm "${scan_out_port}\[$chain\]"] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} continue
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            set used 0
            foreach other [$tie getITerms] { if {[$other getNet] ne "NULL" && [$other isOutputSignal]} { set used 1 } }
            if {!$used} { odb::dbInst_destroy $tie }
        }
    }
    set last [lindex $members end]
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$last getName]"]
        [$last findITerm QN] connect $net
    }
    set drive [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    $drive setLocation {*}[$last getLocation]
    $drive setPlacementStatus PLACED
    [$drive findITerm A] connect $net
    [$drive findITerm Y] connect $output
    puts "scan chain $chain: [llength $members] flops"
}
