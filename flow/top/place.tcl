source flow/common/libraries.tcl
read_db $env(PREVIOUS)
source flow/common/constraints.tcl
# wire estimates and cures: the layout tool's settings, from the tool folder
if {[info exists env(WIRE_HOOK)] && $env(WIRE_HOOK) ne ""} { source $env(WIRE_HOOK) }
set_dont_use $env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros
# every macro is fixed, lies inside the die and overlaps no other.
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro [$inst getName] is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "macro [$inst getName] lies outside the die"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMax] > [$next xMin] && [$next xMax] > [$box xMin] && [$box yMax] > [$next yMin] && [$next yMax] > [$box yMin]} {
            error "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

# global placement
global_placement -timing_driven -density 0.6

# scan chains
source flow/top/scan_stitch.tcl
global_placement -timing_driven -density 0.6 -incremental

# repair
# the scan enable and the fill bus fan out widely, so a fanout bound gives them buffer trees.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
global_connect

# checks
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals -error_file $env(BUILD)/place_$net.rpt
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "timing setup is incomplete, see above"
}

# timing at ss with 5% ocv
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end > $env(BUILD)/place_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $env(BUILD)/place_setup.rpt
report_design_area

write_db $env(BUILD)/place.odb
write_def $env(BUILD)/place.def
write_verilog $env(BUILD)/place.v
