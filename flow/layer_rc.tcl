# wire estimates
# Per micron at the kit's maximum extraction rules, fitted over the nets of
# the routed full4 layout (runs/r16): capacitance per layer from the routed
# length of each net, resistance from the layers' sheet resistance at
# minimum width with the 1.15 that extraction adds. Every stage sets these
# numbers as they stand, so that no stage scales what an earlier one wrote
# into the database.
#
# Each layer has its figures at minimum width and, on met4 and met5, which
# carry the clock trunk at twice the minimum width and spacing, at that
# width too. met5 holds no signal wire, so its minimum-width figures are
# its LEF values scaled as for the other layers. The router prices a trunk
# net by the layers it will take, so the clock tree stage takes the
# double-width figures, and placement and routing, where met4 carries
# signals, the minimum-width ones. Placement prices a signal wire by the mean of signal
# nets over their routed length, vias and pin access included.
set layer_rc {
    met1 {1.027 0.21 1.027 0.21}
    met2 {1.027 0.14 1.027 0.14}
    met3 {0.180 0.17 0.180 0.17}
    met4 {0.180 0.16 0.087 0.22}
    met5 {0.0205 0.184 0.010 0.32}
}
set signal_wire_rc {1.027 0.20}

# clock trunk wire
# The larger resistance and capacitance of met4 and met5 at double width,
# so that an estimate never falls short.
set trunk_wire_rc {0.087 0.32}

proc set_layer_figures {width} {
    global layer_rc
    set offset [dict get {single 0 double 2} $width]
    foreach {layer values} $layer_rc {
        set resistance [lindex $values $offset]
        set capacitance [lindex $values [expr {$offset + 1}]]
        set_layer_rc -layer $layer -resistance [expr {$resistance / 1000.0}] -capacitance [expr {$capacitance / 1000.0}]
    }
}

set_layer_figures single
set_wire_rc -signal -resistance [expr {[lindex $signal_wire_rc 0] / 1000.0}] \
    -capacitance [expr {[lindex $signal_wire_rc 1] / 1000.0}]
set_wire_rc -clock -resistance [expr {[lindex $trunk_wire_rc 0] / 1000.0}] \
    -capacitance [expr {[lindex $trunk_wire_rc 1] / 1000.0}]
