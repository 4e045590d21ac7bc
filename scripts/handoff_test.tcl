# Hand-off test

set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_DIR)
set fault [expr {[info exists ::env(HANDOFF_FAULT)] ? $::env(HANDOFF_FAULT) : ""}]
set balance [expr {[info exists ::env(HANDOFF_BALANCE)] ? $::env(HANDOFF_BALANCE) : ""}]
set cases [file normalize [file join [file dirname [info script]] .. tests cases handoff]]
set passed 0
set failed 0

# Clock insertion against the views that the chip's tree is balanced to
set insertion_ps 10.0

# Agreement with the block's own timing
# A model figure may differ from the block's by 5 ps either way. Where the model is the more
# pessimistic, which only costs the chip some budget, it may differ by up to 15 ps.
set agree_ps 5.0
set safe_side_ps 15.0

# Port budgets of the specification, in ps from the mean clock arrival
set groups {
    cmd   {inputs {cmd_valid cmd_data[*]}     outputs {cmd_ready}             budget 400 edges {west west}}
    src   {inputs {src_valid src_data[*]}     outputs {src_ready}             budget 450 edges {west west}}
    inter {inputs {inter_valid inter_data[*]} outputs {inter_ready}           budget 450 edges {west west}}
    wb    {inputs {wb_valid wb_data[*]}       outputs {wb_ready}              budget 500 edges {south south}}
    res   {inputs {res_ready}                 outputs {res_valid res_data[*]} budget 400 edges {east east}}
    reset {inputs {rst_n}                     outputs {}                      budget 200 edges {south south}}
    scan  {inputs {scan_en scan_in[*]}        outputs {scan_out[*]}           budget 500 edges {west east}}
}
set pin_layers {west M4 east M4 south M5 north M5}

# Direction in which a figure grows more pessimistic
set pessimistic {setup -1 hold 1 max 1 min -1}

proc say {text} {
    puts "handoff: $text"
}
proc judge {ok text} {
    if {$ok} {
        incr ::passed
        say "PASS [string toupper $::corner] $text"
    } else {
        incr ::failed
        say "FAIL [string toupper $::corner] $text"
    }
}
proc finish {} {
    set total [expr {$::passed + $::failed}]
    if {$::failed} {
        say "$::views at [string toupper $::corner] failed $::failed of $total items"
        exit 1
    }
    say "$::views at [string toupper $::corner] passed all $total items"
    exit 0
}
proc stop {text} {
    judge 0 $text
    finish
}
proc group_of {port} {
    dict for {name group} $::groups {
        foreach pattern [concat [dict get $group inputs] [dict get $group outputs]] {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
                return $name
            }
        }
    }
    return ""
}
proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}
proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}
proc problems {log} {
    lsearch -all -inline -regexp [split $log "\n"] {^\[(WARNING|ERROR|CRITICAL)}
}
proc listed {items {prefix ""}} {
    expr {[llength $items] ? "$prefix[join [lrange $items 0 4] { }]" : ""}
}

# Check the inputs
file mkdir $work
if {![file isdirectory $views]} {
    stop "the view folder $views is missing"
}
set lef $views/currant_msu.lef
set liberty $views/currant_msu_$corner.lib
set sdc $views/currant_msu_func.sdc
set reference $views/currant_msu_func_${corner}_ports.tsv
set top $cases/handoff_top.v
set balance_liberty [expr {$balance ne "" ? "$balance/currant_msu_$corner.lib" : ""}]
foreach path [concat [list $lef $liberty $sdc $reference $top $cases/faults.txt] $balance_liberty] {
    if {![file isfile $path]} {
        stop "input $path is missing"
    }
}
say "testing $views at [string toupper $corner][expr {$balance ne {} ? " in a top balanced to $balance" : {}}][expr {$fault ne {} ? " with the fault $fault" : {}}]"

# Plant a fault
# A copy of one view gets the change that tests/cases/handoff/faults.txt names.
proc pin_group {text pin} {
    set start [string first "pin(\"$pin\") \{" $text]
    if {$start < 0} {
        return {}
    }
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        set char [string index $text $index]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}" && [incr depth -1] == 0} {
            return [list $start $index]
        }
    }
    return {}
}
if {$fault ne ""} {
    set found [lsearch -inline -regexp [split [read_text $cases/faults.txt] "\n"] "^$fault\\s"]
    if {$found eq ""} {
        stop "no fault named $fault in $cases/faults.txt"
    }
    lassign $found name view pin
    if {$view eq "tree"} {
        # Make the clock late by the amount that the fault names
        set text [read_text $liberty]
        set late [lindex $found 2]
        foreach kind {min max} {
            set start [regexp -indices -inline [format {timing_type\s*:\s*%s_clock_tree_path;} $kind] $text]
            if {![llength $start]} {
                stop "fault $fault: no $kind clock tree path in $liberty"
            }
            foreach table {cell_rise cell_fall} {
                set values [regexp -indices -start [lindex $start 0 1] -inline [format {%s\(\w+\)\s*\{\s*values\("([^"]*)"} $table] $text]
                lassign [lindex $values 1] first last
                set shifted [join [lmap value [split [string range $text $first $last] ,] { format %.2f [expr {$value + $late}] }] ,]
                set text [string replace $text $first $last $shifted]
            }
        }
        set liberty $work/faulty_$corner.lib
        write_text $liberty $text
    } elseif {$view eq "lef"} {
        set text [read_text $lef]
        set start [string first "  PIN $pin\n" $text]
        set end [string first "  END $pin\n" $text $start]
        if {$start < 0 || $end < 0} {
            stop "fault $fault: no pin $pin in $lef"
        }
        set lef $work/faulty.lef
        write_text $lef "[string range $text 0 $start-1][string range $text $end+[string length "  END $pin\n"] end]"
    } else {
        set donor_corner [dict get {ss ff ff ss tt ss} $corner]
        set donor_path $views/currant_msu_$donor_corner.lib
        if {![file isfile $donor_path]} {
            stop "fault $fault: input $donor_path is missing"
        }
        set text [read_text $liberty]
        set donor [read_text $donor_path]
        set here [pin_group $text $pin]
        set there [pin_group $donor $pin]
        if {![llength $here] || ![llength $there]} {
            stop "fault $fault: no pin $pin in both models"
        }
        set group [string range $donor {*}$there]

        # Bring the donor's table templates along
        # Each model numbers its own templates, so a donor table keeps its axes only under a
        # template copied from the donor and renamed.
        set templates {}
        set renames {}
        foreach {match name} [regexp -all -inline {\w+\((\w+)\)\s*\{} $group] {
            if {[dict exists $renames ($name)]} {
                continue
            }
            if {![regexp "lu_table_template\\($name\\)\\s*\\{\[^\}\]*\\}" $donor template]} {
                stop "fault $fault: no template $name in $donor_path"
            }
            dict set renames ($name) (donor_$name)
            append templates "  [string map [list ($name) (donor_$name)] $template]\n"
        }
        set group [string map $renames $group]
        set first [string first "  lu_table_template(" $text]
        if {$first < 0} {
            stop "fault $fault: no table template in $liberty"
        }
        set liberty $work/faulty_$corner.lib
        write_text $liberty "[string range $text 0 $first-1]$templates[string range $text $first [lindex $here 0]-1]$group[string range $text [lindex $here 1]+1 end]"
    }
    say "planted $fault: [lrange $found 3 end]"
}

# Read the block's constraints
# The clock, its margins and derates, the port driver and the port load come from the block's own SDC.
set sdc_text [read_text $sdc]
if {![regexp -line {^create_clock\s.*-period\s+(\S+)\s+\[get_ports\s+(\w+)\]} $sdc_text -> period clock_port] ||
    ![regexp -line {^set_clock_uncertainty\s+-setup\s+(\S+)} $sdc_text -> setup_margin] ||
    ![regexp -line {^set_clock_uncertainty\s+-hold\s+(\S+)} $sdc_text -> hold_margin] ||
    ![regexp -line {^set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)} $sdc_text -> driver driver_pin] ||
    ![regexp -line {^set_load\s+(\S+)\s+\[all_outputs\]} $sdc_text -> load]} {
    stop "the clock, margins, driver or load can't be read from $sdc"
}
set derates [regexp -all -inline -line {^set_timing_derate\s+-(?:early|late)\s+\S+\s+-(?:cell|net)_delay\s*$} $sdc_text]
set cell_derate {}
foreach derate $derates {
    if {[regexp {^set_timing_derate\s+-(early|late)\s+(\S+)\s+-cell_delay} $derate -> side factor]} {
        dict set cell_derate [dict get {early min late max} $side] $factor
    }
}
if {[llength $derates] != 4 || [dict size $cell_derate] != 2} {
    stop "the four on-chip variation derates can't be read from $sdc"
}
say "block constraints: $clock_port at $period ps, margins $setup_margin and $hold_margin ps, $driver ports with $load fF"

# Read the block's own timing
set block_timing {}
foreach line [split [read_text $reference] "\n"] {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        corner { dict set block_timing corner [lindex $fields 1] }
        die - clock { dict set block_timing [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end] }
        port { dict set block_timing port [lindex $fields 1] [lindex $fields 3] [lindex $fields 4] }
        through { dict set block_timing through [lindex $fields 1] [lindex $fields 2] [lindex $fields 4] }
        "" {}
        default {
            if {![string match "#*" $line]} {
                stop "unread line in $reference: $line"
            }
        }
    }
}
foreach key {corner {clock latency} {clock pin_slew} die port} {
    if {![dict exists $block_timing {*}$key]} {
        stop "$reference has no $key"
    }
}
if {[dict get $block_timing corner] ne $corner} {
    stop "$reference holds the timing of [dict get $block_timing corner], not $corner"
}

# Read the kit
set kit_libraries $::env([string toupper $corner]_LIB_FILES)
utl::teeStringBegin
read_lef $::env(TECH_LEF)
foreach path $::env(SC_LEF_FILES) {
    read_lef $path
}
foreach path $kit_libraries {
    read_liberty $path
}
set kit_log [utl::teeStringEnd]
say "read the kit's LEF and [llength $kit_libraries] Liberty files, [llength [problems $kit_log]] kit messages set aside"

# Read the views and the top
utl::teeStringBegin
set failed_read [catch {
    read_lef $lef
    read_liberty $liberty
    read_verilog $top
    link_design handoff_top
} message]
set view_problems [problems [utl::teeStringEnd]]
if {$failed_read} {
    lappend view_problems $message
}
judge [expr {![llength $view_problems]}] \
    "the abstract and the model read without errors or warnings[listed [lrange $view_problems 0 0] {: }]"
if {$failed_read} {
    finish
}

# Check the abstract's outline
set db [ord::get_db]
set master [$db findMaster currant_msu]
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
lassign [dict get $block_timing die] die_width die_height
judge [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001 && [$master getType] eq "BLOCK"}] \
    [format "the abstract is a block of %.3f x %.3f um, as the layout" $width $height]

# Check the abstract's pins
set library_cell [get_lib_cells */currant_msu]
set model_pins {}
set direction {}
foreach pin [get_lib_pins -of_objects $library_cell] {
    if {![$pin is_bus] && [get_property $pin direction] in {input output}} {
        lappend model_pins [get_name $pin]
        dict set direction [get_name $pin] [get_property $pin direction]
    }
}
set lef_pins {}
set misplaced {}
set supplies {}
foreach term [$master getMTerms] {
    set name [$term getName]
    set boxes {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[$term getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$term getSigType] $boxes]
        continue
    }
    lappend lef_pins $name
    set group [group_of $name]
    set edge south
    if {$group ne ""} {
        set edge [lindex [dict get $groups $group edges] [expr {[$term getIoType] eq "OUTPUT"}]]
    }
    set placed 0
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set touches [dict get [list west [expr {$x0 == 0}] east [expr {$x1 == [$master getWidth]}] \
            south [expr {$y0 == 0}] north [expr {$y1 == [$master getHeight]}]] $edge]
        if {$touches && $layer eq [dict get $pin_layers $edge]} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend misplaced $name
    }
}
set missing {}
foreach pin $model_pins {
    if {$pin ni $lef_pins} {
        lappend missing $pin
    }
}
set extra {}
foreach pin $lef_pins {
    if {$pin ni $model_pins} {
        lappend extra $pin
    }
}
judge [expr {![llength $missing] && ![llength $extra]}] "the abstract and the model have the same\
    [llength $model_pins] signal pins[listed $missing {, the abstract lacks }][listed $extra {, the model lacks }]"
judge [expr {![llength $misplaced]}] \
    "every signal pin is on its edge and layer (west and east M4, south M5)[listed $misplaced {, not }]"

# Check the supplies and obstructions
set straps {}
foreach {name type} {VDD POWER VSS GROUND} {
    set boxes [expr {[dict exists $supplies $name] ? [lindex [dict get $supplies $name] 1] : {}}]
    set on_m7 [llength [lsearch -all -index 0 $boxes M7]]
    lappend straps "$on_m7 $name"
    set good($name) [expr {$on_m7 > 0 && $on_m7 == [llength $boxes] && [lindex [dict get $supplies $name] 0] eq $type}]
}
judge [expr {$good(VDD) && $good(VSS)}] "the supply pins are straps on M7 ([join $straps {, }])"
set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructed} {
        lappend open_layers $layer
    }
}
judge [expr {![llength $open_layers]}] "obstructions cover M1 to M7[listed $open_layers {, none on }]"

# Add a register on every port
# An input is launched by a kit flop through the block's port driver, and an output is loaded
# as the block's sign-off loads it and captured by a kit flop. One more driver has no load.
set flop [get_lib_cells */DFFHQNx1_ASAP7_75t_R]
set port_driver [get_lib_cells */$driver]
set clock_net [get_nets $clock_port]
set blocks {u_msu0 u_msu1}
set ports {}
foreach pin $model_pins {
    if {$pin ne $clock_port} {
        lappend ports $pin
    }
}
utl::teeStringBegin
set failed_build [catch {
    set launched [make_net unloaded_q]
    make_instance launch_unloaded $flop
    make_instance drive_unloaded $port_driver
    connect_pin $clock_net [get_pins launch_unloaded/CLK]
    connect_pin $launched [get_pins launch_unloaded/QN]
    connect_pin $launched [get_pins drive_unloaded/A]
    foreach block $blocks {
        foreach pin $ports {
            set name [string map {[ _ ] _} "${block}_$pin"]
            set target [get_pins $block/$pin]
            if {[dict get $direction $pin] eq "input"} {
                set launched [make_net ${name}_q]
                set driven [make_net $name]
                make_instance launch_$name $flop
                make_instance drive_$name $port_driver
                connect_pin $clock_net [get_pins launch_$name/CLK]
                connect_pin $launched [get_pins launch_$name/QN]
                connect_pin $launched [get_pins drive_$name/A]
                connect_pin $driven [get_pins drive_$name/$driver_pin]
                connect_pin $driven $target
            } else {
                set loaded [make_net $name]
                make_instance capture_$name $flop
                connect_pin $clock_net [get_pins capture_$name/CLK]
                connect_pin $loaded $target
                connect_pin $loaded [get_pins capture_$name/D]
                set_load $load $loaded
            }
        }
    }
} message]
set build_problems [problems [utl::teeStringEnd]]
if {$failed_build} {
    lappend build_problems $message
}
judge [expr {![llength $build_problems]}] \
    "a register is on each of the [llength $ports] ports of both blocks[listed [lrange $build_problems 0 0] {: }]"
if {[llength $build_problems]} {
    finish
}

# Time the top
# The clock is ideal, so OpenSTA clocks each block's pin early by the latency that its model
# states, and the block's registers tick with the top's. The block's derates apply to the top
# and to the model's delays, which are written without them; its checks already hold them.
create_clock -name $clock_port -period $period [get_ports $clock_port]
set_clock_uncertainty -setup $setup_margin [get_clocks $clock_port]
set_clock_uncertainty -hold $hold_margin [get_clocks $clock_port]
foreach derate $derates {
    eval $derate
}

# Drive each input as the block's sign-off drives it
# The block's SDC puts a driving cell on each input, which switches from an ideal edge and adds
# only what its load costs beyond no load. Each driver here gets the ideal edge, and the
# unloaded one gives the delay to take off.
set_assigned_transition 0 [get_pins drive_*/A]
set unloaded [get_timing_edges -from [get_pins drive_unloaded/A] -to [get_pins drive_unloaded/$driver_pin]]
set no_load {}
foreach delay {max min} {
    foreach edge {rise fall} {
        dict set no_load $delay $edge [expr {[get_property $unloaded delay_${delay}_$edge] * [dict get $cell_derate $delay]}]
    }
}
say [format "timing two blocks at %s ps on an ideal clock, %d instances, the port driver %.1f ps without load" \
    $period [llength [get_cells *]] [dict get $no_load max rise]]

# Compare the clock latency
# The model's clock tree path is read at the clock slew that the block's sign-off saw at its pin.
set text [read_text $liberty]
set tree_pattern {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}
set template_pattern {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"}
set slew [lindex [dict get $block_timing clock pin_slew] 0]
set latencies {}
foreach kind {min max} {
    if {![regexp [format $tree_pattern $kind] $text -> template values] ||
        ![regexp [format $template_pattern $template] $text -> index]} {
        stop "the model states no $kind clock tree path"
    }
    set slews [split $index ,]
    set times [split $values ,]
    set step [expr {min(max(0, [lsearch -bisect -real $slews $slew]), [llength $slews] - 2)}]
    lassign [lrange $slews $step $step+1] slew0 slew1
    lassign [lrange $times $step $step+1] time0 time1
    dict set latencies $kind [expr {$time0 + ($time1 - $time0) * ($slew - $slew0) / ($slew1 - $slew0)}]
}
set block_latency [lindex [dict get $block_timing clock latency] 0]
set worst 0.0
foreach kind {min max} {
    set worst [expr {max($worst, abs([dict get $latencies $kind] - $block_latency))}]
}
judge [expr {$worst <= $agree_ps}] [format \
    "clock latency %.1f ps (min) and %.1f ps (max) in the model, %.1f ps in the block's sign-off, at a clock slew of %.1f ps" \
    [dict get $latencies min] [dict get $latencies max] $block_latency $slew]

# Balance the top to other views
# The chip's tree delivers the clock so that the other views' registers tick with the chip's.
# This block's registers then tick by the difference of the two latencies off the chip's, so the
# top's registers are clocked that much the other way, and the budgets count from them.
set shift 0.0
if {$balance ne ""} {
    set other [read_text $balance_liberty]
    if {![regexp [format $tree_pattern max] $other -> template values] ||
        ![regexp [format $template_pattern $template] $other -> index]} {
        stop "$balance_liberty states no max clock tree path"
    }
    set slews [split $index ,]
    set times [split $values ,]
    set step [expr {min(max(0, [lsearch -bisect -real $slews $slew]), [llength $slews] - 2)}]
    lassign [lrange $slews $step $step+1] slew0 slew1
    lassign [lrange $times $step $step+1] time0 time1
    set balanced_latency [expr {$time0 + ($time1 - $time0) * ($slew - $slew0) / ($slew1 - $slew0)}]
    set shift [expr {$balanced_latency - [dict get $latencies max]}]
    set_clock_latency $shift [get_pins {launch_*/CLK capture_*/CLK}]
    judge [expr {abs($shift) <= $insertion_ps}] [format \
        "clock insertion %.1f ps against %.1f ps in %s, %+.1f ps apart, limit %.0f ps" \
        [dict get $latencies max] $balanced_latency $balance [expr {-$shift}] $insertion_ps]
}

# Measure each port
# An input's figures are its setup and hold times at the block pin and at the driver's input,
# an output's are its latest and earliest arrival; all count from the block's register clock.
proc path_times {args} {
    set found {}
    foreach path [find_timing_paths {*}$args] {
        set times {}
        foreach point [get_property $path points] {
            dict set times [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        lappend found [list [get_property $path slack] $times]
    }
    return $found
}
set measured {}
set top_slack {max {} min {}}
foreach block $blocks {
    foreach pin $ports {
        set name [string map {[ _ ] _} "${block}_$pin"]
        set target $block/$pin
        set input [expr {[dict get $direction $pin] eq "input"}]
        foreach delay {max min} {
            set at_pin {}
            set at_driver {}
            foreach edge {rise fall} {
                if {$input} {
                    foreach found [path_times -${edge}_to [get_pins $target] -path_delay $delay] {
                        lassign $found slack times
                        set required [expr {[dict get $times $target] + ($delay eq "max" ? $slack : -$slack)}]
                        set load_delay [expr {[dict get $times $target] - [dict get $times drive_$name/A] -
                                              [dict get $no_load $delay $edge]}]
                        lappend at_pin $required
                        lappend at_driver [expr {$required - $load_delay}]
                        dict lappend top_slack $delay $slack
                    }
                } else {
                    foreach found [path_times -from [get_pins $block/$clock_port] -${edge}_through [get_pins $target] \
                            -to [get_pins capture_$name/D] -path_delay $delay] {
                        lassign $found slack times
                        lappend at_pin [dict get $times $target]
                        dict lappend top_slack $delay $slack
                    }
                }
            }
            if {![llength $at_pin]} {
                continue
            }
            set pick [expr {$input == ($delay eq "max") ? "min" : "max"}]
            set figure [expr {$input ? ($delay eq "max" ? "setup" : "hold") : $delay}]
            dict set measured $block $pin $figure [tcl::mathfunc::$pick {*}$at_pin]
            if {$input} {
                dict set measured $block $pin driver_$figure [tcl::mathfunc::$pick {*}$at_driver]
            }
        }
    }
}

# Judge each port group
# Budgets are read at the driver's input and at the output pin, agreement at the block pin.
set period_left [expr {$period - $setup_margin}]
foreach {name group} $groups {
    set budget [dict get $group budget]
    foreach side {inputs outputs} {
        set members {}
        foreach pin $ports {
            if {[group_of $pin] eq $name && ([dict get $direction $pin] eq "input") == ($side eq "inputs")} {
                lappend members $pin
            }
        }
        if {![llength $members]} {
            continue
        }
        set worst {}
        set one_sided {}
        set closest {0.0 {}}
        set safest {0.0 {}}
        foreach pin $members {
            foreach figure [expr {$side eq "inputs" ? {setup hold} : {max min}}] {
                set block_has [dict exists $block_timing port $pin $figure]
                foreach block $blocks {
                    set model_has [dict exists $measured $block $pin $figure]
                    if {$model_has != $block_has} {
                        lappend one_sided "$block/$pin $figure ([expr {$model_has ? {only the model} : {only the block}}])"
                        continue
                    }
                    if {!$model_has} {
                        continue
                    }
                    set value [dict get $measured $block $pin $figure]
                    set difference [expr {$value - [dict get $block_timing port $pin $figure]}]
                    set safe [expr {$difference * [dict get $pessimistic $figure] > 0}]
                    if {!$safe && abs($difference) > abs([lindex $closest 0])} {
                        set closest [list $difference "$pin $figure"]
                    }
                    if {$safe && abs($difference) > abs([lindex $safest 0])} {
                        set safest [list $difference "$pin $figure"]
                    }
                    set judged [expr {$side eq "inputs" ? [dict get $measured $block $pin driver_$figure] : $value}]
                    set pick [expr {$figure in {setup min} ? "min" : "max"}]
                    if {![dict exists $worst $figure] || [tcl::mathfunc::$pick $judged [lindex [dict get $worst $figure] 0]] == $judged} {
                        dict set worst $figure [list $judged $pin]
                    }
                }
            }
        }
        if {[llength $one_sided]} {
            judge 0 "$name $side: timed on one side only, [join [lrange $one_sided 0 2] {; }]"
            continue
        }
        if {![dict size $worst]} {
            judge 1 "$name $side: no timed path in function mode, as in the block's sign-off"
            continue
        }
        if {$side eq "inputs"} {
            lassign [dict get $worst setup] setup setup_pin
            lassign [dict get $worst hold] hold hold_pin
            set setup [expr {$setup - $shift}]
            set hold [expr {$hold - $shift}]
            set timed 0
            foreach pin $members {
                incr timed [dict exists $block_timing port $pin setup]
            }
            judge [expr {$setup >= $budget}] [format \
                "%s inputs setup: %d ports may arrive until %.1f ps after the mean clock arrival (%s), budget %d" \
                $name $timed $setup $setup_pin $budget]
            judge [expr {$hold <= 0}] [format \
                "%s inputs hold: held until %.1f ps after the mean clock arrival at most (%s), budget 0" $name $hold $hold_pin]
        } else {
            lassign [dict get $worst max] latest latest_pin
            lassign [dict get $worst min] earliest earliest_pin
            set latest [expr {$latest - $shift}]
            set earliest [expr {$earliest - $shift}]
            judge [expr {$period_left - $latest >= $budget}] [format \
                "%s outputs clock-to-output: %d ports settle %.1f ps after the mean clock arrival (%s), leaving %.1f ps, budget %d" \
                $name [llength $members] $latest $latest_pin [expr {$period_left - $latest}] $budget]
            judge [expr {$earliest - $hold_margin >= 0}] [format \
                "%s outputs hold: change %.1f ps after the mean clock arrival at the earliest (%s), margin %s" \
                $name $earliest $earliest_pin $hold_margin]
        }
        lassign $closest difference where
        lassign $safest safe_difference safe_where
        set agrees [expr {abs($difference) <= $agree_ps && abs($safe_difference) <= $safe_side_ps}]
        judge $agrees [format "%s %s agree with the block's sign-off: worst %+.1f ps at %s%s (limits %.0f ps, %.0f ps to the safe side)" \
            $name $side $difference [expr {$where eq "" ? "none" : $where}] \
            [expr {abs($safe_difference) > abs($difference) ? [format ", %+.1f ps to the safe side at %s" $safe_difference $safe_where] : ""}] \
            $agree_ps $safe_side_ps]
    }
}

# Judge the paths between ports
if {[dict exists $block_timing through]} {
    dict for {from ends} [dict get $block_timing through] {
        dict for {to block_delay} $ends {
            # The block's figure is its longest path to the output pin, on either edge. The top's
            # worst path ends at a capture register, whose setup differs between a rising and a
            # falling D, so each edge at the output pin is found on its own.
            set delays {}
            foreach block $blocks {
                foreach edge {rise fall} {
                    foreach found [path_times -through [get_pins $block/$from] \
                            -${edge}_through [get_pins $block/$to] -path_delay max] {
                        lassign $found slack times
                        lappend delays [expr {[dict get $times $block/$to] - [dict get $times $block/$from]}]
                    }
                }
            }
            if {![llength $delays]} {
                judge 0 "$from to $to: the model has no arc, the block's sign-off has $block_delay ps"
                continue
            }
            set delay [tcl::mathfunc::max {*}$delays]
            set in_budget [dict get $groups [group_of $from] budget]
            set out_budget [dict get $groups [group_of $to] budget]
            set difference [expr {$delay - $block_delay}]
            set agrees [expr {$difference > 0 ? $difference <= $safe_side_ps : -$difference <= $agree_ps}]
            judge [expr {$in_budget + $delay + $out_budget <= $period_left && $agrees}] [format \
                "%s to %s: %.1f ps through the block (sign-off %.1f ps), %d + %.1f + %d ps within %.1f ps" \
                $from $to $delay $block_delay $in_budget $delay $out_budget $period_left]
        }
    }
}

# Judge the top's own registers
set worst_setup [tcl::mathfunc::min {*}[dict get $top_slack max]]
set worst_hold [tcl::mathfunc::min {*}[dict get $top_slack min]]
judge [expr {$worst_setup >= 0 && $worst_hold >= 0}] [format \
    "the top's registers meet the blocks at %s ps: worst setup slack %.1f ps, hold %.1f ps" $period $worst_setup $worst_hold]
finish
