set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

set scan_enable_net [[$scan_block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $scan_block scan_en]
    [$scan_block findBTerm scan_en] connect $scan_enable_net
}

# The kit's scan flops have extra pins, so the master cannot be swapped in
# place. Each flop is rebuilt under its own name with the connections, supply
# pins included, and the place, orientation and group of the old one.
set swapped 0
set kept_plain {}
foreach inst [$scan_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $master_name -> kind size]} continue
    set scan_master [$scan_db findMaster sky130_fd_sc_hd__s${kind}_$size]
    if {$scan_master eq "NULL"} {
        lappend kept_plain "[$inst getName] ($master_name)"
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend connections [[$iterm getMTerm] getName] $net
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set dont_touch [$inst isDoNotTouch]

    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable_net
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    odb::dbInst_destroy $inst
    if {$dont_touch} {
        $scan_inst setDoNotTouch 1
    }
    incr swapped
}

puts "scan swap: $swapped flops replaced by their scan twins"
if {[llength $kept_plain]} {
    puts "scan swap: no scan twin for [join $kept_plain {, }]"
    error "scan swap: [llength $kept_plain] flops left without scan"
}
