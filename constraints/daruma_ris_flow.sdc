source [file join [file dirname [info script]] daruma_ris_func.sdc]

# Scan enable is left free in the layout flow, so that shift paths get their
# hold repair and scan_en its buffer tree. Sign-off holds it by case analysis
# in each mode. test_mode keeps its functional value, because in shift mode
# it only opens the clock gates and passes the reset ports, which are held.
unset_case_analysis [get_ports scan_en]
set outside [at_mean_arrival chip_clk]
set_input_delay {*}$outside -max 5.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
