# One corner a session: with several corners loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
source flow/common/libraries.tcl
source flow/common/generated.tcl
read_db $env(PREVIOUS)
read_spef $env(SPEF)

# The port budgets refer to the registers' mean clock arrival through the tree, and the
# output loads set by the constraints are timed right only once the parasitics are read
# after them, so the SPEF is read again.
set ::clock_tree_built 1
source flow/common/constraints.tcl
read_spef $env(SPEF)

set corner $env(CORNER)
report_clock_latency
write_timing_model -library_name btu_tile_$corner -cell_name btu_tile $env(BUILD)/btu_tile_$corner.lib
mark_generated $env(BUILD)/btu_tile_$corner.lib flow/tile/views.tcl
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $env(BUILD)/btu_tile.lef
    mark_generated $env(BUILD)/btu_tile.lef flow/tile/views.tcl
}
