# Scan flop swap

# Expects scan_enable_port and scan_exclude (name patterns of flops that stay
# out of the chains, such as synchronizer stages).
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable_net
}

# Swap every plain flop for the scan flop of like drive
# SDFH and SDFL have only QN, like the DFFHQN and DFFLQN that synthesis maps
# to, so the functional polarity is kept. odb refuses swapMaster between
# masters with different pins, so each flop is rebuilt under its own name.
set swapped 0
set excluded 0
set skipped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])(_ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
        if {[string match DFF* $master_name]} {
            lappend skipped [$inst getName]
        }
        continue
    }
    set name [$inst getName]
    set keep 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set keep 1
        }
    }
    if {$keep} {
        incr excluded
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}${suffix}]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }

    # Record the functional nets
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # Rebuild the flop as a scan flop
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
}

puts "scan: swapped $swapped flops, left out $excluded by name, [llength $skipped] without a twin"
foreach name $skipped {
    puts "scan: no scan twin for $name"
}
