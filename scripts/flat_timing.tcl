set corner $::env(CORNER)
set mode $::env(MODE)

foreach path [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TILE_NETLIST) $::env(TILE_SPEF) $::env(SDC)] {
    if {![file exists $path]} {
        puts "flat timing: FAIL, $path is missing"
        exit 1
    }
}

# libraries and netlists
define_corners $corner
foreach library $::env(LIB_FILES) {
    read_liberty -corner $corner $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# the tile is linked from its netlist, not from its abstract, so every register of
# both levels is timed in one graph
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier btu_top

# parasitics
foreach tile $::env(TILE_INSTANCES) {
    if {[llength [get_cells -quiet $tile/*]] == 0} {
        puts "flat timing: FAIL, no cells inside $tile"
        exit 1
    }
    read_spef -corner $corner -path $tile $::env(TILE_SPEF)
}
if {$::env(TOP_SPEF) ne ""} {
    read_spef -corner $corner $::env(TOP_SPEF)
} else {
    puts "flat timing: no parasitics of the top, its wires are ideal"
}

# constraints of the mode, on the built clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# setup, hold and the clock spread over every register of both levels
# Only paths between registers are judged. The port budgets count from the mean clock
# arrival of the top's own registers, which the top's sign-off times with the tiles as
# macros, while here the mean would take in the tiles' registers too.
puts [format "flat timing: %s %s all paths, setup %.1f ps, hold %.1f ps" $mode $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]
set slacks {}
foreach delay {max min} {
    set paths [find_timing_paths -from $register_clocks -to $register_data -path_delay $delay \
        -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "flat timing: FAIL, no $delay path between registers"
        exit 1
    }
    lappend slacks [get_property [lindex $paths 0] slack]
}
lassign $slacks setup hold
puts [format "flat timing: %s %s setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]

# paths into and out of each sram, which rest on its typical view with derates
set srams [get_cells * -filter "ref_name == fakeram7_64x256"]
if {[llength $srams] != 2} {
    puts "flat timing: FAIL, [llength $srams] srams found where two are placed"
    exit 1
}
foreach sram $srams {
    set name [get_full_name $sram]
    set figures {}
    foreach {direction pins} [list into [get_pins -of_objects $sram -filter "direction == input"] \
                                   out [get_pins -of_objects $sram -filter "direction == output"]] {
        foreach delay {max min} {
            if {$direction eq "into"} {
                set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner -sort_by_slack]
            } else {
                set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -sort_by_slack]
            }
            if {![llength $paths]} {
                puts "flat timing: FAIL, no $delay path $direction $name"
                exit 1
            }
            lappend figures [get_property [lindex $paths 0] slack]
        }
    }
    puts [format "flat timing: %s %s sram %s, into setup %.1f ps, hold %.1f ps, out setup %.1f ps, hold %.1f ps" \
        $mode $corner $name {*}$figures]
}

report_checks -path_delay max -corner $corner -format end -group_path_count 5
report_checks -path_delay min -corner $corner -format end -group_path_count 5
report_checks -path_delay max -corner $corner -digits 1
report_checks -path_delay min -corner $corner -digits 1

report_clock_skew -clocks gclk -include_internal_latency -digits 1 -corner $corner
report_clock_skew -hold -clocks gclk -include_internal_latency -digits 1 -corner $corner
report_clock_latency -clocks gclk -include_internal_latency -digits 1 -corner $corner

# The spread is read from the nominal delays. With the derates a single register's early
# and late arrivals already lie 60 ps apart at 500 ps of latency, which the setup and hold
# checks above carry with their reconvergence credit.
set_timing_derate -cell_delay -net_delay -early 1.0
set_timing_derate -cell_delay -net_delay -late 1.0
with_output_to_variable latency { report_clock_latency -clocks gclk -include_internal_latency -digits 1 -corner $corner }
puts $latency
set spread ""
foreach line [split $latency "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> low high]} {
        if {$spread eq "" || $high - $low > $spread} {
            set spread [expr {$high - $low}]
            set insertion [list $low $high]
        }
    }
}
if {$spread eq ""} {
    puts "flat timing: FAIL, no gclk latency read"
    exit 1
}
puts [format "flat timing: %s %s gclk nominal insertion %.1f to %.1f ps, spread %.1f ps" \
    $mode $corner {*}$insertion $spread]

# the registers at both ends
set earliest ""
set latest ""
foreach pin [all_registers -clock gclk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} { set earliest [list [get_full_name $pin] $arrival] }
    if {$latest eq "" || $arrival > [lindex $latest 1]} { set latest [list [get_full_name $pin] $arrival] }
}
puts [format "flat timing: earliest %s at %.1f ps, latest %s at %.1f ps" \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]

set failed 0
if {$setup < 0} {
    puts "flat timing: FAIL, setup misses by [format %.1f [expr {-$setup}]] ps"
    set failed 1
}
if {$hold < 0} {
    puts "flat timing: FAIL, hold misses by [format %.1f [expr {-$hold}]] ps"
    set failed 1
}
if {$spread > $::env(SKEW_LIMIT)} {
    puts "flat timing: FAIL, gclk spread [format %.1f $spread] ps above $::env(SKEW_LIMIT) ps"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "flat timing: PASS $mode $corner"
exit 0
