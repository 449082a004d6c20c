set "::so::activity(u_unit.count\[0\]\$_DFFE_PN0P_.CLK)" {1.6e+08 0.5}
set "::so::activity(u_unit.count\[0\]\$_DFFE_PN0P_.Q)" {4e+06 0.5}
set "::so::activity(u_unit.count\[1\]\$_DFFE_PN0P_.CLK)" {1.6e+08 0.5}
set "::so::activity(u_unit.count\[1\]\$_DFFE_PN0P_.Q)" {8e+06 0.5}
set "::so::activity(u_unit.data\[0\]\$_DFF_P_.CLK)" {1.6e+07 0.5}
set "::so::activity(u_unit.data\[0\]\$_DFF_P_.Q)" {2e+06 0.5}
set "::so::activity(u_unit.data\[0\]\$_DFF_P_.D)" {2e+06 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
