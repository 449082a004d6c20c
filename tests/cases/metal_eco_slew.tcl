# The transition check of the metal-only change on a database and a limit
# from the environment: the nets named missed_* count as touched.
source flow/setup.tcl
source flow/reports.tcl
source flow/metal_eco.tcl
read_db $env(SLEW_CASE_DESIGN)
set ::clock_tree_built 1
read_sdc $flow_sdc
extract_with max
set ::eco_changed_nets [lmap net [[ord::get_db_block] getNets] { expr {[string match missed_* [$net getName]] ? $net : [continue]} }]
puts "slew case: [llength $::eco_changed_nets] nets"
set faults [metal_eco_slew_faults $env(SLEW_CASE_REPORT) $env(SLEW_CASE_LIMIT)]
if {$faults} { error "slew case: $faults faults" }
