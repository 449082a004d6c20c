set ::so::here "/var/cache/power_case/signoff/whole/power"
set ::so::libs [list "/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"]
set ::so::spef ""
set ::so::annotate ""
