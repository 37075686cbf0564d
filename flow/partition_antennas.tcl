# Antenna cells at the partition's edge

# Put an antenna cell beside each input pin of every instance of a
# partition, and beside each gate that its outputs drive, and return them
proc guard_partition_pins {master_name} {
    global antenna_cell antenna_cell_pin
    set master [[ord::get_db] findMaster $antenna_cell]
    set guards {}
    foreach partition [instances_of $master_name] {
        foreach iterm [$partition getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set places [list [$iterm getBBox]]
            } elseif {[$iterm isOutputSignal]} {
                set places {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lappend places [[$load getInst] getBBox]
                    }
                }
            } else {
                continue
            }
            foreach box $places {
                set name "partition_antenna[llength $guards]"
                set inst [odb::dbInst_create [design_block] $master $name]
                [$inst findITerm $antenna_cell_pin] connect $net
                $inst setLocation [$box xMin] [$box yMin]
                $inst setPlacementStatus PLACED
                lappend guards $inst
            }
        }
    }
    return $guards
}
