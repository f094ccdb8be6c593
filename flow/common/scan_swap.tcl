# Each rising-edge flop becomes the muxed-D scan flop of the same drive. ASAP7's SDFH
# has only QN, so flops are taken from the DFFHQN family alone. The scan input stays
# open until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} { error "scan swap: no SDFHx${drive} in $vt" }

    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }

    $inst rename "${name}__plain"
    set flop [odb::dbInst_create $block $scan $name]
    $flop setLocation {*}$location
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
puts "scan swap: $swapped flops swapped, $plain plain flops left"
if {$plain} { error "scan swap: $plain flops have no scan twin" }
