source flow/setup.tcl
read_db $layout/1_floorplan.odb

# supply nets
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid
# met1 rails under every row, met4 straps every 50.6 um across the rows and
# met5 straps every 102 um along them. The met5 straps are the block's
# supply pins and also cross every macro.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 50.6 -offset 25.3
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 102.0 -offset 51.0
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro grid
# Each SRAM has its vccd1 and vssd1 rings on met3 and met4. The met5 straps
# that cross a macro are joined to the ring sides on met4.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo 2
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $layout/2_pdn.odb
write_def $layout/2_pdn.def
