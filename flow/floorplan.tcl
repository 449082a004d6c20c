source flow/setup.tcl
source flow/geometry.tcl
source flow/pin_assignment.tcl

# The cells come from the platform's views of the kit, as the sign-off reads
# them. The kit's own cell LEF gives the antenna diode a gate area, which
# lets the flow's antenna check pass nets that the sign-off's check fails.
# The kit's technology LEF stays, since only it has the via resistances that
# the drop analysis needs.
set platform_lef [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/sky130hd/lef
read_lef $cell_library/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $platform_lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/$buffer_macro.lef
read_lef $kit/$code_macro.lef
read_verilog [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "build/synth/daruma_ris.v"}]
link_design daruma_ris
read_sdc $flow_sdc

# outline
# The die is 2:1. The core edges sit on the placement grid (0.46 um sites,
# 2.72 um rows) and on the met1 track pitch of 0.34 um.
initialize_floorplan -site unithd \
    -die_area {0 0 3400 1700} \
    -core_area {10.12 10.88 3389.74 1689.12}
make_tracks

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.46

proc snap_up {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

# Macro tops sit 1.5 um above a line of the global router's 6.9 um grid
# (15 met2 pitches from the die corner), so both pin edges of a macro take
# little of a partly blocked routing cell.
proc aligned_top {top} {
    expr {[snap_up [expr {$top - 1.5}] 0 6.9] + 1.5}
}

# chip-period buffer
# Macros 0 to 2 are bank A and 3 to 5 bank B, one 32-bit slice a column
# from west to east. Bank A stands south in R0 and bank B north in MX, so
# both rows turn dout1 to the read channel between them and din0 to the
# write channels outside.
set buffers [instances_of $buffer_macro]
if {[llength $buffers] != 6} {
    error "expected 6 $buffer_macro, found [llength $buffers]"
}
set master [[lindex $buffers 0] getMaster]
set buffer_width [ord::dbu_to_microns [$master getWidth]]
set buffer_height [ord::dbu_to_microns [$master getHeight]]
set west_strip 289.8
set column_gap 60
set write_channel 60
set read_channel 120
set column_pitch [snap_up [expr {$buffer_width + $column_gap}] 0 $site_width]
set south_top [aligned_top [expr {$core_bottom + $write_channel + $buffer_height}]]
set north_top [aligned_top [expr {$south_top + $read_channel + $buffer_height}]]
set south_row [expr {$south_top - $buffer_height}]
set north_row [expr {$north_top - $buffer_height}]
foreach instance $buffers index {0 1 2 3 4 5} {
    set x [expr {$core_left + $west_strip + ($index % 3) * $column_pitch}]
    if {$index < 3} {
        place_macro -macro_name [$instance getName] -location [list $x $south_row] -orientation R0 -exact
    } else {
        place_macro -macro_name [$instance getName] -location [list $x $north_row] -orientation MX -exact
    }
}

# code bank
# It stands at the west end of the north band, below a 40 um write margin,
# mirrored so that dout1 and the port 1 address pins meet at its south-east
# corner, facing the lane groups.
set code_banks [instances_of $code_macro]
if {[llength $code_banks] != 1} {
    error "expected 1 $code_macro, found [llength $code_banks]"
}
set code_bank [lindex $code_banks 0]
set code_height [ord::dbu_to_microns [[$code_bank getMaster] getHeight]]
set code_top [expr {[aligned_top [expr {$core_top - 40}]] - 6.9}]
set code_row [expr {$code_top - $code_height}]
place_macro -macro_name [$code_bank getName] -location [list [expr {$core_left + $west_strip}] $code_row] -orientation MX -exact

foreach instance [concat $buffers $code_banks] {
    $instance setPlacementStatus FIRM
}

# rows and taps
# Rows keep 10 um from every macro. Row pieces under 14 um wide are dropped,
# since the tap cutter leaves them without taps.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 14
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# channel mouths
# Soft blockages keep the global placer out of the gaps between buffer
# columns, which the side pins of both ports need for their wiring.
foreach row [list $south_row $north_row] {
    for {set column 0} {$column < 2} {incr column} {
        set left [expr {$core_left + $west_strip + $column * $column_pitch + $buffer_width}]
        set right [expr {$core_left + $west_strip + ($column + 1) * $column_pitch}]
        create_blockage -region [list $left $row $right [expr {$row + $buffer_height}]] -soft
    }
}

# pins
# The pins belong to the SoC top and are an input of this stage: every
# signal port is placed by name at the edge, layer, centre and size of its
# row in the pin assignment (constraints/daruma_ris_pins.tsv, release 1.2's
# positions). A port without a row or a row that names no port stops the
# stage.
set assignment [expr {[info exists env(PIN_ASSIGNMENT)] ? $env(PIN_ASSIGNMENT) : "constraints/daruma_ris_pins.tsv"}]
set ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    lappend ports [$term getName]
}
set rows [read_pin_assignment $assignment $ports]
# Each pin gets its row's shape exactly, in database units. Placed by its
# centre, a pin 0.485 um long came half a nanometre off the manufacturing
# grid, and the router left 450 off-grid markers at the edge pins.
set tech [[ord::get_db] getTech]
dict for {port row} $rows {
    lassign $row edge layer x y width height
    set x0 [expr {round(($x - $width / 2.0) * 1000)}]
    set y0 [expr {round(($y - $height / 2.0) * 1000)}]
    set x1 [expr {round(($x + $width / 2.0) * 1000)}]
    set y1 [expr {round(($y + $height / 2.0) * 1000)}]
    foreach value [list $x0 $y0 $x1 $y1] {
        if {$value % 5} { error "pins: $port has an edge off the 5 nm grid in $assignment" }
    }
    set term [$block findBTerm $port]
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
}
puts "pins: [dict size $rows] ports placed from $assignment"

write_db $layout/1_floorplan.odb
write_def $layout/1_floorplan.def
