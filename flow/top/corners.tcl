# the slow corner times setup, the fast corner hold
define_corners SS FF
foreach lib $env(LIB_FILES) { read_liberty -corner SS $lib }
foreach lib $env(FAST_LIB_FILES) { read_liberty -corner FF $lib }

# the clock tree delay inside a hardened block, from the max_clock_tree_path (or
# min_clock_tree_path) arc on its clock pin, at the table's sharpest input slew
proc tile_insertion_delay {liberty {arc_type max_clock_tree_path}} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    if {$start < 0} { error "$liberty: no clk pin" }
    set arc [string first $arc_type $text $start]
    if {$arc < 0} { error "$liberty: clk has no $arc_type" }
    if {![regexp -start $arc {values\("([-0-9.eE]+)[,"]} $text -> delay]} {
        error "$liberty: unreadable $arc_type values"
    }
    return $delay
}
