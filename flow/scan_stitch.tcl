# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage 3_1_global_place
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]

# Collect scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set count [llength $flops]
set chains $::env(SCAN_CHAINS)
if {$count < $chains} {
    error "stitch: only $count scan flops for $chains chains"
}

# Cut into bands of equal count
# Flops are sorted south to north and cut into one band per chain, so lengths differ by at
# most one flop. Each band runs west to east, from scan_in on the west edge to scan_out on the east.
set flops [lsort -integer -index 1 $flops]
set base [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set start 0
set bands {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    lappend bands [lmap entry [lsort -integer -index 0 $band] { lindex $entry 2 }]
    incr start $length
}

# Find or make a port's net
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Remove what drove a scan output
# The RTL ties scan_out low, so the tie cells and the buffers behind them lose their last load.
proc remove_dangling {net} {
    while {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL"} {
            return
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch each chain
set chain 0
foreach band $bands {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $band {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "scan_net_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        remove_dangling $old
    }
    $port connect $previous
    puts "stitch: chain $chain has [llength $band] flops"
    incr chain
}

# Buffer the ports
# Every port but the clock gets a buffer of its own, so that no port meets logic directly.
buffer_ports

# Repair slew, load and fanout
# The scan enable reaches every flop and gets its buffer tree here.
estimate_parasitics -placement
repair_design
global_connect

# Check the stitched netlist
check_macros
check_supplies 0
check_endpoints
report_design_area

write_stage 3_2_scan_stitch
