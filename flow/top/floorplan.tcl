source flow/common/technology.tcl
foreach lef $env(MACRO_LEFS) { read_lef $lef }
source flow/common/libraries.tcl
read_verilog $env(NETLIST)
link_design btu_top
source flow/common/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# reset bypass
# The setup repair rebuilds cones of logic, and one rebuild of the bypass let rst_n reach
# the port registers beside its synchronizer with test_mode low. Its cells are kept as
# instantiated, as in synthesis.
set bypass [lmap inst [$block getInsts] {
    if {![string match "u_reset_sync.u_*" [$inst getName]] || [[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
    $inst getName
}]
if {[llength $bypass] != 2} { error "floorplan: reset bypass cells [list $bypass], expected two" }

# macros
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "btu_tile"} continue
    $inst getName
}]]
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    $inst getName
}]]
if {[llength $tiles] != 8} { error "floorplan: [llength $tiles] btu_tile instances, expected 8" }
if {[llength $srams] != 2} { error "floorplan: [llength $srams] fakeram7_64x256 instances, expected 2" }

set tile_master [$db findMaster btu_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [$db findMaster fakeram7_64x256]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# the north row is mirrored about the x axis so that both rows face the spine.
# that only holds if every signal pin of the tile lies on its own north edge.
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set bottom [microns [[$mterm getBBox] yMin]]
    if {$bottom < $tile_height - 2.0} {
        error "floorplan: tile pin [$mterm getName] is not on the tile's north edge"
    }
}

# the SRAM has its pins on one edge. R0 keeps them west, MY turns them east.
set sram_pins_west 1
foreach mterm [$sram_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[microns [[$mterm getBBox] xMax]] > 1.0} { set sram_pins_west 0 }
}
if {!$sram_pins_west} { error "floorplan: fakeram7_64x256 pins are not all on its west edge" }

# outline
# sizes snap to the tile's own grid (0.432 um across, 1.08 um up), so mirrored tiles
# stay on rows and tracks. The spine's rows hold the SRAMs with their halos and a band
# of cells above and below them.
set grid_x 0.432
set grid_y 1.08
set edge_margin 4.32
set tile_channel 4.32
set spine_channel 2.16
set sram_halo 2.16
set spine_rows_height [expr {ceil(($sram_height + 2 * $sram_halo + 2 * 5.0) / $grid_y) * $grid_y}]
set spine_height [expr {$spine_rows_height + 2 * $spine_channel}]
set die_width [expr {2 * $edge_margin + 4 * $tile_width + 3 * $tile_channel}]
set die_height [expr {2 * $edge_margin + 2 * $tile_height + $spine_height}]
set spine_bottom [expr {$edge_margin + $tile_height + $spine_channel}]
set spine_top [expr {$spine_bottom + $spine_rows_height}]
puts [format "outline: die %.3f x %.3f um, tile %.3f x %.3f um, spine %.3f um (rows %.3f to %.3f)" \
    $die_width $die_height $tile_width $tile_height $spine_height $spine_bottom $spine_top]

# The core reaches into the band between the north edge and the north tiles, whose rows
# hold buffers for the input nets that cross the tiles (see the ECO).
set band_bottom [expr {$die_height - $edge_margin}]
set band_top [expr {$die_height - 0.54}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] $band_top]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# rows stay only in the spine and the north band. Cells in the channels beside the tiles
# would sit in rows too short for taps, so the channels carry wires alone.
foreach row [$block getRows] {
    set box [$row getBBox]
    set in_spine [expr {[microns [$box yMin]] > $spine_bottom - 0.01 && [microns [$box yMax]] < $spine_top + 0.01}]
    set in_band [expr {[microns [$box yMin]] > $band_bottom - 0.01}]
    if {!$in_spine && !$in_band} {
        odb::dbRow_destroy $row
    }
}

# routing layers
set_routing_layers -signal M2-M7 -clock M2-M7

# tiles
# tile k of the north row and tile k+4 of the south row form column k.
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {$edge_margin + $column * ($tile_width + $tile_channel)}]
}
set north_y [expr {$spine_top + $spine_channel}]
set south_y $edge_margin
foreach name $tiles {
    regexp {(\d+)$} $name -> index
    set column [expr {$index % 4}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list [lindex $column_x $column] $north_y] -orientation MX
    } else {
        place_macro -macro_name $name -location [list [lindex $column_x $column] $south_y] -orientation R0
    }
}

# srams
# both SRAMs sit at the spine's centre with their pin edges facing across a gap that
# holds the replay datapath and one hold buffer for each SRAM input.
set sram_gap 21.6
set centre_x [expr {$die_width / 2}]
set sram_y [expr {floor(($spine_bottom + $spine_top - $sram_height) / 2 / 0.27) * 0.27}]
place_macro -macro_name [lindex $srams 0] \
    -location [list [expr {$centre_x - $sram_gap / 2 - $sram_width}] $sram_y] -orientation MY
place_macro -macro_name [lindex $srams 1] \
    -location [list [expr {$centre_x + $sram_gap / 2}] $sram_y] -orientation R0
foreach name [concat $tiles $srams] {
    [$block findInst $name] setPlacementStatus FIRM
}

# taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# north band
# Placement, the tree and the repairs leave the band empty, so that the ECO finds room
# below every north pin. Each gap between the band's taps gets a blockage of its own,
# since the legality check fails on fixed cells under one.
set band_rows 0
set band_blockages 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] < $band_bottom - 0.01} continue
    incr band_rows
    set edges [list [$box xMin]]
    foreach span [lsort -integer -index 0 [lmap inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell yMin] != [$box yMin]} continue
        list [$cell xMin] [$cell xMax]
    }]] {
        lappend edges {*}$span
    }
    lappend edges [$box xMax]
    foreach {left right} $edges {
        if {$right <= $left} continue
        odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]
        incr band_blockages
    }
}
puts "north band: $band_rows rows, $band_blockages blockages"

# pins
# north: clock and reset at the centre, the ray channel around them, node channel k
# above column k. South: result channel k below column k, TAP and scan at the centre.
# west and east: the fill bus, half of it over each tile row next to the spine.
# place_pin takes the pin's centre, so it stands half its length inside the edge
set pin_inside [expr {$die_height - 0.2}]
place_pin -pin_name gclk -layer M7 -location [list [expr {$centre_x - 0.32}] $pin_inside] -pin_size {0.032 0.4}
place_pin -pin_name rst_n -layer M7 -location [list [expr {$centre_x + 0.32}] $pin_inside] -pin_size {0.032 0.4}

set ports [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]]
proc ports_like {pattern} { lsearch -all -inline -glob $::ports $pattern }
proc edge_span {centre length} { format "%.3f-%.3f" [expr {$centre - $length / 2}] [expr {$centre + $length / 2}] }

set_io_pin_constraint -pin_names [ports_like ray_*] -region top:[edge_span $centre_x 24]
set_io_pin_constraint -pin_names [concat {tck tms tdi tdo trst_n test_mode scan_en} \
    [ports_like scan_in*] [ports_like scan_out*]] -region bottom:[edge_span $centre_x 24]
set bus_length [expr {min(36.0, $tile_width - 4.0)}]
for {set column 0} {$column < 4} {incr column} {
    set left [lindex $column_x $column]
    set middle [expr {$left + $tile_width / 2}]
    # the two inner columns leave the centre to the ray channel and to test, so their buses keep to the outer side
    if {$column == 1} { set middle [expr {$left + 2.0 + $bus_length / 2}] }
    if {$column == 2} { set middle [expr {$left + $tile_width - 2.0 - $bus_length / 2}] }
    set_io_pin_constraint -pin_names [ports_like node${column}_*] -region top:[edge_span $middle $bus_length]
    set_io_pin_constraint -pin_names [ports_like result${column}_*] -region bottom:[edge_span $middle 24]
}

set fill_bits [llength [ports_like fill_in*]]
set half [expr {$fill_bits / 2}]
set north_half {}
set south_half {}
for {set bit 0} {$bit < $fill_bits} {incr bit} {
    if {$bit < $half} { lappend north_half "fill_in\[$bit\]" } else { lappend south_half "fill_in\[$bit\]" }
}
set north_band [format "%.3f-%.3f" [expr {$north_y + 1}] [expr {$north_y + 21}]]
set south_band [format "%.3f-%.3f" [expr {$south_y + $tile_height - 21}] [expr {$south_y + $tile_height - 1}]]
set spine_band [format "%.3f-%.3f" [expr {$spine_bottom + 10}] [expr {$spine_top - 10}]]
set_io_pin_constraint -pin_names $north_half -region left:$north_band
set_io_pin_constraint -pin_names $south_half -region left:$south_band
set_io_pin_constraint -pin_names [lmap name $north_half { string map {fill_in fill_out} $name }] -region right:$north_band
set_io_pin_constraint -pin_names [lmap name $south_half { string map {fill_in fill_out} $name }] -region right:$south_band
set_io_pin_constraint -pin_names {fill_clk fill_rst_n scan_fill_in} -region left:$spine_band
set_io_pin_constraint -pin_names {scan_fill_out} -region right:$spine_band

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# scan flops
source flow/top/scan_swap.tcl

# fill bus stages
# the first stage is what the fill inputs reach, the second what drives the fill
# outputs. Each is fenced into the spine at one and two thirds of the width.
set stage_first [lsort -unique [lmap pin [get_fanout -from [get_ports fill_in*] -endpoints_only -flat] {
    get_full_name [get_cells -of_objects $pin]
}]]
set stage_second [lsort -unique [lmap pin [get_fanin -to [get_ports fill_out*] -startpoints_only -flat] {
    get_full_name [get_cells -of_objects $pin]
}]]
if {[llength $stage_first] != $fill_bits || [llength $stage_second] != $fill_bits} {
    error "floorplan: fill stages of [llength $stage_first] and [llength $stage_second] flops, expected $fill_bits each"
}
set fence_width 8.64
foreach stage {1 2} members [list $stage_first $stage_second] {
    set middle [expr {$die_width * $stage / 3}]
    set x0 [expr {round(($middle - $fence_width / 2) * $dbu)}]
    set x1 [expr {round(($middle + $fence_width / 2) * $dbu)}]
    set region [odb::dbRegion_create $block fill_stage_$stage]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [expr {round($spine_bottom * $dbu)}] $x1 [expr {round($spine_top * $dbu)}]
    set group [odb::dbGroup_create $region fill_stage_$stage]
    foreach name $members { $group addInst [$block findInst $name] }
    puts "fill stage $stage: [llength $members] flops fenced at x = [format %.1f $middle] um"
}

write_db $env(BUILD)/floorplan.odb
write_def $env(BUILD)/floorplan.def
