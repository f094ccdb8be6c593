source flow/tile/corners.tcl

# repair effort
# The setting is the layout tool's own, so it comes from the tool folder, and a tool
# without it leaves this out.
if {[info exists env(EFFORT_HOOK)] && $env(EFFORT_HOOK) ne ""} { source $env(EFFORT_HOOK) }
read_db $env(PREVIOUS)
source flow/common/constraints.tcl
set_dont_use $env(DONT_USE)
unset_case_analysis [get_ports scan_en]

# port buffers
# Every input must reach only buffers or inverters, and every output must be driven by
# one. Ports that placement left otherwise get a buffer of their own on a new net at the
# pin, and the buffer takes over the old net. The old net gives up the port's name to the
# new one, since a netlist written from the DEF would otherwise join the buffer's far side
# to the port. The buffers are marked dont_touch, because the setup repair removes
# buffers that it finds of no use to timing.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set count 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] eq "clk"} continue
    set input [expr {[$term getIoType] eq "INPUT"}]
    set logic 0
    foreach iterm [$net getITerms] {
        if {$input == [$iterm isOutputSignal]} continue
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} continue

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
    $buffer setLocation [$pin xMin] [expr {min([$pin yMin], [[$block getCoreArea] yMax] - [$port_buffer getHeight])}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr count
}
puts "port buffers: $count added"
global_connect
detailed_placement

# The platform estimates clock wires at 51 ohm/um, well above the 19 ohm/um of M5
# that the tree is routed on, which would give a tree far deeper than it needs.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock tree
# Large low-threshold buffers keep the insertion delay down. The skew bound is well
# inside the specification's 100 ps for the whole hierarchy, since the top adds its own.
# OpenROAD's tree builder has no skew bound, so the option's name comes from the tool
# settings and the bound is left out where it is empty.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set skew_limit 30
set tree_options {}
if {[info exists env(SKEW_OPTION)] && $env(SKEW_OPTION) ne ""} { set tree_options [list $env(SKEW_OPTION) $skew_limit] }
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$tree_options
report_cts

# clock buffers over the plane stage
# Every plane product switches each cycle, so the supply current peaks where the plane
# stage stands. Clock buffers there get two free sites on each side, which keeps them
# from abutting one another over the hot spot.
set dbu [$block getDbUnitsPerMicron]
set plane_patterns {pair_offsets* near_low_9* near_high_9* far_low_9* far_high_9*}
set xs {}
set ys {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $plane_patterns {
        if {[string match $pattern $name]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
            break
        }
    }
}
if {![llength $xs]} { error "plane stage: no register matches $plane_patterns" }

# The region spans the middle 80% of the stage's registers in each direction, so a
# few registers placed far away do not stretch it over the whole tile.
proc percentile {values share} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}
set region [list [percentile $xs 0.1] [percentile $ys 0.1] [percentile $xs 0.9] [percentile $ys 0.9]]
puts [format "plane stage: %d registers, region %.2f %.2f %.2f %.2f um" [llength $xs] \
    {*}[lmap value $region { expr {double($value) / $dbu} }]]

lassign $region x1 y1 x2 y2
set clock_buffer_count 0
set spread {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        incr clock_buffer_count
        lassign [$inst getLocation] x y
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { lappend spread [$inst getName] }
    }
}
puts "plane stage: [llength $spread] of $clock_buffer_count clock buffers spread"
if {!$clock_buffer_count} { error "clock tree: no buffer drives a clock net" }
if {[llength $spread]} {
    set_placement_padding -instances [get_cells $spread] -left 2 -right 2
}
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which exists only
# now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
source flow/common/constraints.tcl
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

foreach scene {slow fast} {
    report_clock_skew -scenes $scene
    report_clock_latency -scenes $scene
}

# timing repair
# The setup repair also works through the failing ends by total slack, because on its
# own it stops at a worst path that it cannot reach and leaves near misses, such as the
# output ports, as they were. Hold is repaired at the fast corner with a margin for the
# few picoseconds that extraction and the top's flat timing take off.
# Setup is repaired to a margin of 15 ps. The repair gives back slack above its aim, and
# global routing takes 7 to 9 ps off what this stage leaves, so with no margin the setup
# stage's deepest paths (29 gates from the node registers to difference_1) left this
# stage at +13 ps and were routed at +12 ps.
set setup_margin 15
repair_timing -setup -phases {WNS TNS} -setup_margin $setup_margin
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $env(BUILD)/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $env(BUILD)/cts_hold.rpt
foreach scene {slow fast} {
    report_clock_skew -scenes $scene
    report_clock_skew -hold -scenes $scene
    report_clock_latency -scenes $scene
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

write_db $env(BUILD)/cts.odb
write_def $env(BUILD)/cts.def
