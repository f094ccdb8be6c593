source flow/common/technology.tcl
source flow/common/libraries.tcl
read_verilog $env(NETLIST)
link_design btu_tile
source flow/common/constraints.tcl

# outline
# The outline is frozen at 120.528 x 120.960 um. It was sized from the first synthesis:
# the cells grown by the scan flops (6%) and by the taps and repair buffers of placement
# (10%) at the specification's 58%. Width sits on the 0.432 um grid of sites and M3
# tracks and height on 1.08 um (four rows), so that mirrored copies at the top stay on
# grid. The utilization of this netlist is reported against the 58%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width 120.528
set die_height 120.960
set margin_x 0.864
set margin_y 1.08
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "utilization: synthesized cells %.1f um2, %.1f%% of the core, %.1f%% with 16%% growth (specification 58%%)" \
    $cell_area [expr {100.0 * $cell_area / $core_width / $core_height}] \
    [expr {116.0 * $cell_area / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# routing layers
set_routing_layers -signal M2-M5 -clock M2-M5

# taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# pins
# Every pin faces the spine on the north edge. From west to east the buses follow the
# top's data flow: ray and node inputs (with clock and reset at their middle), results,
# straddle entries, scan. Each bus gets a stretch of the edge in proportion to its pins.
set ports [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]]
set input_bus [concat [lsearch -all -inline -glob $ports ray_*] [lsearch -all -inline -glob $ports in_*]]
set middle [expr {[llength $input_bus] / 2}]
set input_bus [linsert $input_bus $middle clk rst_n]
set buses [list $input_bus \
    [lsearch -all -inline -glob $ports res_*] \
    [lsearch -all -inline -glob $ports str_*] \
    [lsearch -all -inline -glob $ports scan_*]]
set placed [concat {*}$buses]
if {[llength $placed] != [llength $ports]} { error "pins: [llength $ports] ports, [llength $placed] in buses" }

set edge_start 1.0
set edge_length [expr {$die_width - 2 * $edge_start}]
set start $edge_start
foreach bus $buses {
    set end [expr {$start + $edge_length * [llength $bus] / [llength $placed]}]
    set_io_pin_constraint -pin_names $bus -region [format "top:%.3f-%.3f" $start $end]
    set start $end
}
place_pins -hor_layers M4 -ver_layers M3

# scan flops
set scan_enable_port scan_en
source flow/common/scan_swap.tcl

write_db $env(BUILD)/floorplan.odb
write_def $env(BUILD)/floorplan.def
