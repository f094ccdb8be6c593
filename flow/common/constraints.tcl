# A constraint whose pattern matches nothing is only a warning to the timer, so the
# messages of the read are collected and any such warning stops the stage.
with_output_to_variable messages { read_sdc $env(SDC) }
puts -nonewline $messages
set unmatched [regexp -all -line {^.*not found.*$} $messages]
if {$unmatched} { error "$env(SDC): $unmatched constraints match nothing" }

source $env(PLATFORM_DIR)/setRC.tcl
