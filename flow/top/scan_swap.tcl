# each chain member becomes the muxed-D scan flop of the same drive and Vt. SDFH has
# only QN, so members come from the DFFHQN family alone.
source flow/top/scan_domains.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    if {![scan_member $inst]} { incr kept; continue }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "scan swap: [$inst getName] is a $master, which has no scan twin"
    }
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} { error "scan swap: no SDFHx${drive} in $vt" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    $inst rename "${name}__plain"
    set flop [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept off the chains"
