# Scan flip-flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    error "scan_swap: port scan_en or its net is missing"
}
set scan_en_net [$scan_en_port getNet]

set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
if {$tie_master eq "NULL"} {
    error "scan_swap: tie cell sky130_fd_sc_hd__conb_1 not found"
}

# Sort the flip-flops
# Every edge-triggered register that is no macro must be a kit flip-flop with
# a scan twin of the same name behind an "s" and the same pins plus SCD and SCE.
set plain {}
set scan {}
set failures {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[regexp {^sky130_fd_sc_hd__s(e?df)} $name]} {
        lappend scan $inst
    } elseif {[regexp {^sky130_fd_sc_hd__(e?df)} $name]} {
        lappend plain $inst
    }
}
set known [dict create]
foreach inst [concat $plain $scan] {
    dict set known [$inst getName] 1
}
foreach register [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock] || [dict exists $known [$inst getName]]} {
        continue
    }
    lappend failures "[$inst getName] ([[$inst getMaster] getName]) is a flip-flop of no known family"
}

# Check the scan flip-flops already in the netlist
foreach inst $scan {
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [$enable getName] ne [$scan_en_net getName]} {
        lappend failures "[$inst getName] ([[$inst getMaster] getName]) is a scan flip-flop with SCE not on scan_en"
    }
}

# Map every plain flip-flop to its twin
set twins [dict create]
foreach inst $plain {
    set name [[$inst getMaster] getName]
    regsub {^sky130_fd_sc_hd__} $name {sky130_fd_sc_hd__s} twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [get_lib_cells -quiet */$twin_name] eq ""} {
        lappend failures "[$inst getName] ($name) has no scan twin $twin_name"
        continue
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
            lappend failures "[$inst getName] ($name): $twin_name lacks pin [$mterm getName]"
        }
    }
    dict set twins $inst $twin
}

if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 19] {
        puts "scan_swap: $failure"
    }
    error "scan_swap: [llength $failures] flip-flops cannot be mapped"
}

# Replace each flip-flop, keeping its name and nets
# SCD gets a tie cell of its own, so that no long tie net pulls the placement
# together. Stitching the chains later removes these ties.
set counts [dict create]
set tie_index 0
dict for {inst twin} $twins {
    set name [$inst getName]
    set from [[$inst getMaster] getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set new [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $scan_en_net

    set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_index]
    set low [odb::dbNet_create $block scan_tie_${tie_index}_low]
    [$tie findITerm LO] connect $low
    [$new findITerm SCD] connect $low
    incr tie_index

    if {$status ne "NONE"} {
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus $status
    }
    dict incr counts "$from -> [$twin getName]"
}

# Report the swap
puts "scan_swap: [llength $plain] flip-flops swapped, [llength $scan] already scan, $tie_index tie cells for SCD"
foreach mapping [lsort [dict keys $counts]] {
    puts [format "scan_swap: %6d  %s" [dict get $counts $mapping] $mapping]
}
