source flow/top/corners.tcl
read_db $env(PREVIOUS)
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# fill
# Fillers only, because decap cells placed after routing can break spacing to wires. Each
# threshold flavour needs fillers of its own implant.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# final views
write_db $env(BUILD)/final.odb
write_def $env(BUILD)/final.def
write_verilog $env(BUILD)/final.v

# parasitics
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(BUILD)/final.spef

# timing on extracted wires
# The timer sees this extraction only once the SPEF is read back, for each corner. Without
# it the report below timed the design with no wires at all. The constraints are read
# again on it, for the register that the port budgets count from.
read_spef -corner SS $env(BUILD)/final.spef
read_spef -corner FF $env(BUILD)/final.spef
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
puts [format "final: setup %.1f ps (tns %.1f) at SS, hold %.1f ps (tns %.1f) at FF" \
    [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
    [worst_slack -min -corner FF] [total_negative_slack -min -corner FF]]
report_clock_latency -include_internal_latency -digits 1 -corner SS
report_clock_latency -include_internal_latency -digits 1 -corner FF
report_clock_skew -include_internal_latency -digits 1 -corner SS
report_clock_skew -hold -include_internal_latency -digits 1 -corner FF
report_checks -path_delay max -corner SS -group_path_count 5 -format end > $env(BUILD)/final_setup.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 >> $env(BUILD)/final_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format end > $env(BUILD)/final_hold.rpt
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 >> $env(BUILD)/final_hold.rpt
report_design_area
