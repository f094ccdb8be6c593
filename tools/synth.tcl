# settings as key=value words
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: $word is no key=value" }
    lappend option($key) $value
}
foreach key {top files sdc out} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
set top $option(top)
set out $option(out)
file mkdir $out

set_thread_count $env(THREADS)

# libraries
foreach lib $env(LIB_FILES) { read_liberty $lib }
if {[info exists option(macro_lib)]} {
    foreach lib $option(macro_lib) { read_liberty $lib }
}
set_dont_use -quiet $env(DONT_USE)

# sources, one path a line
set sources {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
set boxes {}
if {[info exists option(blackbox)]} {
    foreach module $option(blackbox) { lappend boxes -blackbox $module }
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$sources

# Registers keep their names and polarity, and equal or constant ones stay, so that
# the RTL checks of sign-off and the equivalence check can pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT cells count 12% larger than their twins, where the default is 4%. The
# specification allows SLVT for at most 35% of the cells, and placement repair adds
# about three points to what synthesis leaves.
set_layout_estimate -figures {leak_price 0.12}

read_sdc -read_dir /opt/signoff $option(sdc)

# instantiated clock gates stay, also those that are always enabled, and so do the
# cells of the reset bypass
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }
set bypass [concat [get_cells -hierarchical -filter "ref_name =~ AO22x1_ASAP7*"] \
    [get_cells -hierarchical -filter "ref_name =~ INVx1_ASAP7*"]]
if {[llength $bypass]} { set_dont_touch $bypass }

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_netlist $out/$top.v
