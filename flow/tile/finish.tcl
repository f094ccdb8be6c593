source flow/tile/corners.tcl
read_db $env(PREVIOUS)
set ::clock_tree_built 1
source flow/common/constraints.tcl
unset_case_analysis [get_ports scan_en]

# fill
# Plain fillers of each threshold, since the placer fills gaps by implant. Decap cells
# placed after routing can break spacing to the wires.
set fillers {}
foreach vt {R L SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# every row must be full, taps and end caps included
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
set open_supply 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] && ![$master isEndCap]} continue
    set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supply }
    }
}
set gap [expr {$row_area - $cell_area}]
set dbu [$block getDbUnitsPerMicron]
puts [format "fill: rows %.2f um2, cells %.2f um2, gap %.4f um2" \
    [expr {double($row_area) / $dbu / $dbu}] [expr {double($cell_area) / $dbu / $dbu}] [expr {double($gap) / $dbu / $dbu}]]
if {$gap != 0} { error "fill: rows are not full" }
if {$open_supply} { error "fill: $open_supply supply pins unconnected" }

write_db $env(BUILD)/final.odb
write_def $env(BUILD)/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $env(BUILD)/final.v
write_verilog -include_pwr_gnd $env(BUILD)/final_pg.v

# parasitics
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(BUILD)/final.spef
read_spef $env(BUILD)/final.spef

# final timing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $env(BUILD)/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $env(BUILD)/final_hold.rpt
foreach scene {slow fast} {
    report_clock_skew -scenes $scene
    report_clock_latency -scenes $scene
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
