# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
load_stage 2_1_floorplan

# Find the scan enable
set block [ord::get_db_block]
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan: no net on port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]

# Swap each DFFHQN for the SDFH of the same drive and Vt
# The two cells differ in pins, so each flop is rebuilt under its own name with D, CLK and
# QN on the same nets and SE on the scan enable. SI stays open until the chains are stitched.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match $::env(SCAN_FLOP_PATTERN) $name]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        error "scan: no scan twin known for $name"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan: SDFHx${drive}_ASAP7_75t_$vt is not in the libraries"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}
puts "scan: swapped $swapped flops to SDFH"

write_stage 2_2_scan
