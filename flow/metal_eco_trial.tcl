source flow/setup.tcl
source flow/trunk_routing.tcl
source scripts/clock_trace.tcl
source scripts/scan_trace.tcl
source flow/reports.tcl
source flow/metal_eco.tcl
read_db $env(METAL_ECO_START)
set ::clock_tree_built 1
read_sdc $flow_sdc

set block [ord::get_db_block]

# timing at the start
report_extracted 8_metal_eco_start

# the trunk
set trunk_nets [trunk_nets $block {chip_clk hclk}]
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
set_trunk_routing $trunk_nets

metal_eco_begin

# the change
# The spare flop nearest the middle of the core takes (a OR NOT b) of the
# two nearest chip_clk registers whose outputs have few loads, through a
# spare inverter and NAND2, and hangs on the leaf clock net of the nearest
# ungated register. It joins the scan chain ahead of the nearest scan flop
# of its clock, so that the chains stay whole.
set core [$block getCoreArea]
set flop [take_spare sdfxtp_1 [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
lassign [pin_centre [$flop findITerm D]] x y
set sources {}
foreach entry [registers_with CLK $x $y] {
    lassign $entry distance cell
    if {[string match spare_* [$cell getName]] || [$cell findITerm Q] eq "NULL"} continue
    lassign [net_root [[$cell findITerm CLK] getNet]] root gated inversions
    set output [[$cell findITerm Q] getNet]
    if {$root ne "chip_clk" || $gated || $inversions % 2 || $output eq "NULL" || [$output isDoNotTouch]} continue
    if {[llength [$output getITerms]] > 5} continue
    lappend sources $cell
    if {[llength $sources] == 2} break
}
lassign $sources first second
puts "metal eco trial: a is [$first getName], b is [$second getName]"

set inverter [take_spare_near inv_2 [list [$first findITerm Q]]]
set nand [take_spare_near nand2_1 [list [$second findITerm Q] [$flop findITerm D]]]
spare_connect $inverter A [[$first findITerm Q] getNet]
spare_connect $inverter Y metal_eco_trial_a_n
spare_connect $nand A metal_eco_trial_a_n
spare_connect $nand B [[$second findITerm Q] getNet]
spare_connect $nand Y metal_eco_trial_d
spare_connect $flop D metal_eco_trial_d

lassign [nearest_leaf $flop $x $y chip_clk] leaf neighbour distance
spare_connect $flop CLK $leaf
puts [format "metal eco trial: %s on %s beside %s, %.1f um" [$flop getName] [$leaf getName] [$neighbour getName] \
    [ord::dbu_to_microns $distance]]
spare_connect $flop Q metal_eco_trial_q
foreach pin {SCD SCE} { [$flop findITerm $pin] disconnect }
stitch_scan $flop chip_clk
hold_spares

# routing
set violations [metal_eco_route $layout/8_metal_eco_drc.rpt $trunk_nets]
check_antennas -verbose > $layout/8_metal_eco_antennas.rpt
set channel [open $layout/8_metal_eco_antennas.rpt]
regexp {Found ([0-9]+) net violations} [read $channel] -> antennas
close $channel
puts "metal eco: $antennas antenna violations"

# checks
set faults [metal_eco_faults]
set rerouted [metal_eco_rerouted]
lassign [trace_scan_chains $block 8] chains chain_faults
foreach fault $chain_faults { puts "metal eco fault: $fault" }
set channel [open $layout/8_metal_eco_nets.txt w]
puts $channel "touched\n  [join [lsort -unique [lmap net $::eco_changed_nets { $net getName }]] "\n  "]"
puts $channel "with new wires\n  [join [lsort $rerouted] "\n  "]"
close $channel
puts "metal eco: $faults cells added, moved, turned or changed, [llength $::eco_moved_pins] pins moved,\
    [llength $rerouted] nets with new wires, [llength $chains] scan chains whole"

# timing of the result
extract_with max
report_stage 8_metal_eco_final_rcmax
register_slack 8_metal_eco_final_rcmax
report_checks -path_delay max -through [$flop findITerm D] -fields {slew cap} -digits 3 > $layout/8_metal_eco_trial_setup.rpt
extract_with min
report_stage 8_metal_eco_final_rcmin
report_checks -corner fast -path_delay min -through [$flop findITerm D] -digits 3 > $layout/8_metal_eco_trial_hold.rpt
report_checks -corner fast -path_delay min -from [$flop findITerm CLK] -digits 3 >> $layout/8_metal_eco_trial_hold.rpt

write_db $layout/8_metal_eco.odb
write_def $layout/8_metal_eco.def
write_verilog $layout/8_metal_eco.v
if {$faults || $violations || $antennas || [llength $chain_faults]} {
    error "metal eco: the change is not metal-only or not clean"
}
