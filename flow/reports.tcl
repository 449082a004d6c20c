proc worst_slack {corner side} {
    set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack]
    format %.3f [get_property [lindex $paths 0] slack]
}

# Setup slack between registers at the slow corner, without the port and
# reset paths that the constraints budget.
proc register_slack {stage} {
    set paths [find_timing_paths -corner slow -path_delay max -from [all_registers -clock_pins] \
        -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack]
    puts [format "%s: register to register setup slack slow %.3f ns" $stage [get_property [lindex $paths 0] slack]]
}

# clock gate enables at the slow corner
# A gate's enable is due before the gate's own clock edge, which comes
# earlier than its registers' by the gate's tree, so these paths are
# reported apart from the registers' data paths.
proc report_enables {stage} {
    global layout
    set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"] -filter "name == GATE"]
    if {![llength $enables]} { error "$stage: no clock gate enable" }
    report_checks -corner slow -path_delay max -to $enables -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $layout/${stage}_enable_setup.rpt
    set paths [find_timing_paths -corner slow -path_delay max -to $enables -group_path_count 1 -sort_by_slack]
    set hold [find_timing_paths -corner fast -path_delay min -to $enables -group_path_count 1 -sort_by_slack]
    puts [format "%s: clock gate enable setup slack slow %.3f ns, hold slack fast %.3f ns, %d enables" $stage \
        [get_property [lindex $paths 0] slack] [get_property [lindex $hold 0] slack] [llength $enables]]
}

proc report_stage {stage} {
    global layout
    report_enables $stage
    report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $layout/${stage}_setup.rpt
    report_checks -corner slow -path_delay min -group_path_count 3 -digits 3 > $layout/${stage}_hold_slow.rpt
    report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 > $layout/${stage}_hold_fast.rpt
    report_check_types -corner slow -max_slew -max_capacitance -violators > $layout/${stage}_electrical.rpt
    puts "$stage: setup slack slow [worst_slack slow max], hold slack slow [worst_slack slow min],\
        fast [worst_slack fast min]"
    report_tns -max -digits 3
    report_tns -min -digits 3
}

# Timing on extracted wires: setup with the kit's maximum RC rules, hold at
# the fast corner with its minimum ones.
proc extract_with {rules} {
    global env
    extract_parasitics -ext_model_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre -for_timing
}

proc report_extracted {stage} {
    extract_with max
    report_stage ${stage}_rcmax
    register_slack ${stage}_rcmax
    extract_with min
    report_stage ${stage}_rcmin
}
