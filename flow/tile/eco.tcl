source flow/tile/corners.tcl
read_db $env(PREVIOUS)
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_dont_use $env(DONT_USE)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set start [clock seconds]

# layers as routed
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

proc violations {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

proc summary {stage violations} {
    puts [format "eco %s: setup %.1f ps (tns %.1f) at SS, hold %.1f ps (tns %.1f) at FF, %d router violations" \
        $stage [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] $violations]
}

# wires as extracted by the route stage
# The database is written before any extraction of its own, which would drop the router's
# patches.
read_spef $env(SPEF)
summary before [violations [file join [file dirname $env(PREVIOUS)] route_drc.rpt]]

# pins of every signal net, to find the nets that the repairs touch
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set names {}
        foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set pins_before [net_pins $block]

# repairs
# The margins (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN in ps) lie below what the routed tile
# meets, so a tile that meets them passes the stage unchanged. The top is built on the
# tile's views, and a change to them moved the top's repaired global route from -25.1 to
# -113.2 ps, past the route stage's floor.
set setup_margin [expr {[info exists env(ECO_SETUP_MARGIN)] ? $env(ECO_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists env(ECO_HOLD_MARGIN)] ? $env(ECO_HOLD_MARGIN) : 5}]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 2 -warn_on_max_buffer_count

# changed cells
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        dict set changed $name 1
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
        incr resized
    }
}
set removed 0
dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: $added cells added, $resized resized, $removed removed"
if {![dict size $changed] && !$removed} {
    # copies keep their source's time, which make would take as older than the finish stage
    foreach {source copy} [list $env(PREVIOUS) eco.odb [file rootname $env(PREVIOUS)].def eco.def $env(SPEF) eco.spef] {
        file copy -force $source $env(BUILD)/$copy
        file mtime $env(BUILD)/$copy [clock seconds]
    }
    summary after [violations [file join [file dirname $env(PREVIOUS)] route_drc.rpt]]
    puts "eco: nothing to change, the routed database is kept; [expr {[clock seconds] - $start}] s"
    exit
}

# legalize the changed cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# reroute the nets whose pins changed or moved
set pins_after [net_pins $block]
set nets {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set nets $name 1 }
}
foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] 1 }
    }
}
foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $env(BUILD)/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
set violations [violations $env(BUILD)/eco_drc.rpt]

write_db $env(BUILD)/eco.odb
write_def $env(BUILD)/eco.def

# timing on the new wires
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(BUILD)/eco.spef
read_spef $env(BUILD)/eco.spef
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $env(BUILD)/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $env(BUILD)/eco_hold.rpt
summary after $violations
puts "eco: [expr {[clock seconds] - $start}] s"

if {$violations} { error "eco: $violations router violations left" }
