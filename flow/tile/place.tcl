source flow/common/libraries.tcl
read_db $env(PREVIOUS)
source flow/common/constraints.tcl
set_dont_use $env(DONT_USE)

# Scan enable is left free here, so that shift paths share the repair and the
# functional mode's case analysis does not hide them.
unset_case_analysis [get_ports scan_en]

# first global placement
global_placement -timing_driven -density 0.64

# scan chains
set scan_chains 6
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band_um 5.4
set scan_out_buffer BUFx2_ASAP7_75t_R
source flow/common/scan_stitch.tcl
global_connect

# placement with the chains in place
global_placement -timing_driven -density 0.64 -incremental
estimate_parasitics -placement

# Scan enable reaches every flop and clock gate, so a fan-out limit here gives it a
# buffer tree before the slew repair.
set_max_fanout 24 [current_design]
repair_design
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring

# checks
set failed {}
if {![check_setup -verbose]} { lappend failed "constraints incomplete (check_setup)" }
check_placement -verbose
set open_supply 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supply }
    }
}
if {$open_supply} { lappend failed "$open_supply supply pins unconnected" }

# threshold mix
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "threshold mix: %d of %d cells SLVT (%.1f%%)" $slvt $cells $slvt_share]
if {$slvt_share > 35.0} { lappend failed [format "SLVT share %.1f%% over the specification's 35%%" $slvt_share] }

# placed timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $env(BUILD)/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $env(BUILD)/place_hold.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_cell_usage > $env(BUILD)/place_cells.rpt

write_db $env(BUILD)/place.odb
write_def $env(BUILD)/place.def
write_verilog $env(BUILD)/place.v

if {[llength $failed]} { error "placement checks failed: [join $failed {, }]" }
