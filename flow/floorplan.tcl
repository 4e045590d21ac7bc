# Currant-MSU floorplan

source [file join [file dirname [info script]] common.tcl]

# Read design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_verilog $results/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints $::env(FLOW_SDC)

# Measure the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_rows 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_height [expr {[$master getHeight] / double($dbu) + 2 * $::env(MACRO_HALO)}]
        set macro_rows [expr {$macro_rows + int(ceil($macro_height / 0.27))}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match $::env(SCAN_FLOP_PATTERN) [$master getName]]} {
        incr flops
    }
}
set scan_growth [expr {$flops * $::env(SCAN_FLOP_GROWTH)}]

# Size the core
# Rows are 0.27 um, and the die is 1.5 times as wide as tall. Each row gets two end caps, and
# two more for every macro it crosses, and tapcell's checkerboard leaves one tap per
# 4 x TAP_DISTANCE of row. The first height whose core meets the target utilization wins,
# unless FLOORPLAN_ROWS fixes the height of an outline that is already in a chip.
set site_width 0.054
set row_height 0.27
set margin $::env(CORE_MARGIN)
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set tap_area [expr {0.108 * $row_height}]
set rows 100
if {[info exists ::env(FLOORPLAN_ROWS)]} {
    set rows $::env(FLOORPLAN_ROWS)
}
while {1} {
    set die_height [expr {$rows * $row_height + 2 * $margin}]
    set die_width [expr {round($die_height * $::env(CORE_ASPECT) / $site_width) * $site_width}]
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$rows * $row_height}]
    set taps [expr {2 * ($rows + $macro_rows) + int($rows * $core_width / (4.0 * $::env(TAP_DISTANCE)))}]
    set used [expr {$cell_area + $scan_growth + $macro_area + $taps * $tap_area}]
    if {$used / ($core_width * $core_height) <= $target || [info exists ::env(FLOORPLAN_ROWS)]} {
        break
    }
    incr rows
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "floorplan: %d flops, cells %.1f um2, scan growth %.1f um2, macros %.1f um2, taps about %d" \
    $flops $cell_area $scan_growth $macro_area $taps]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height $rows $utilization]

# Make the die and rows
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS_TCL)

# Find the macros
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -index 0 $found] { lindex $pair 1 }]
}
set mask_rams [macros_of fakeram7_256x256]
set above_rams [macros_of fakeram_256x128]
set pixel_rams [macros_of fakeram7_128x64]
if {[llength $mask_rams] != 3 || [llength $above_rams] != 1 || [llength $pixel_rams] != 4} {
    error "floorplan: expected 3 mask, 1 above-line and 4 pixel RAMs, found [llength $mask_rams], [llength $above_rams], [llength $pixel_rams]"
}

# Snap macro corners
# Macro pins sit on M4 tracks (0.048 um) only if the origin is on that grid, and rows stay
# whole if x is on the site grid, so x snaps to 0.432 um and y to 0.048 um.
proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}
proc place_ram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.432] [snap $y 0.048]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
proc ram_width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc ram_height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core_middle [expr {$die_width / 2.0}]

# Place the mask RAMs
# A row flush with the north edge and the east end of the core. All face east (MY), each
# with a channel on its pin side that leads down into the lanes, so no RAM faces another's pins.
set mask_pitch [expr {[ram_width [lindex $mask_rams 0]] + $::env(MASK_CHANNEL)}]
set mask_left [expr {$core_right - 3 * $mask_pitch}]
set mask_bottom [snap [expr {$core_top - [ram_height [lindex $mask_rams 0]]}] 0.048]
set index 0
foreach inst $mask_rams {
    place_ram $inst [expr {$mask_left + $index * $mask_pitch}] $mask_bottom MY
    incr index
}

# Place the pixel-buffer RAMs
# A 2 x 2 group in the north-west corner, pins east: the source pair above, the inter pair below.
set pixel_width [ram_width [lindex $pixel_rams 0]]
set pixel_height [ram_height [lindex $pixel_rams 0]]
set pixel_gap [expr {2 * $::env(MACRO_HALO)}]
set pixel_columns [list $core_left [expr {$core_left + $pixel_width + $::env(PIXEL_CHANNEL)}]]
set pixel_top_row [snap [expr {$core_top - $pixel_height}] 0.048]
set pixel_rows [list $pixel_top_row [snap [expr {$pixel_top_row - $pixel_height - $pixel_gap}] 0.048]]
set ordered {}
foreach prefix {u_src_buf u_inter_buf} {
    foreach inst $pixel_rams {
        if {[string match $prefix* [$inst getName]]} {
            lappend ordered $inst
        }
    }
}
if {[llength $ordered] != 4} {
    error "floorplan: pixel RAMs must sit under u_src_buf and u_inter_buf"
}
foreach inst $ordered index {0 1 2 3} {
    place_ram $inst [lindex $pixel_columns [expr {$index % 2}]] [lindex $pixel_rows [expr {$index / 2}]] MY
}
set pixel_bottom [lindex $pixel_rows 1]
set pixel_right [expr {[lindex $pixel_columns 1] + $pixel_width}]

# Place the above-line RAM
# Flush with the south edge, west of the mask row by a channel, pins east toward the predictor.
set above [lindex $above_rams 0]
set above_left [expr {$mask_left - $::env(ABOVE_CHANNEL) - [ram_width $above]}]
if {$above_left < $pixel_right + $::env(PIXEL_CHANNEL)} {
    error "floorplan: the core is too narrow for the above-line RAM between the pixel buffers and the mask row"
}
place_ram $above $above_left $core_bottom MY
set above_right [expr {$above_left + [ram_width $above]}]

# Cut rows under macros and halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Block the channels softly
# Keep global placement out of the channels between macros, so that their mouths stay open
# for the pin wiring. Later steps may still use them.
proc soft_blockage {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}
set mask_top [expr {$mask_bottom + [ram_height [lindex $mask_rams 0]]}]
foreach index {0 1} {
    set channel_left [expr {[snap [expr {$mask_left + $index * $mask_pitch}] 0.432] + [ram_width [lindex $mask_rams 0]]}]
    soft_blockage $channel_left $mask_bottom [expr {$channel_left + $::env(MASK_CHANNEL)}] $mask_top
}
soft_blockage [expr {$core_left + $pixel_width}] $pixel_bottom [lindex $pixel_columns 1] $core_top
soft_blockage $core_left [expr {$pixel_bottom + $pixel_height}] $pixel_right [lindex $pixel_rows 0]

# Place pins
# Streams from motion compensation enter on the west below the pixel buffers, writeback on
# the south beside the above-line RAM, results leave on the east. Clock and reset sit on the
# south edge at the middle.
set west_top [expr {$pixel_bottom - 2 * $::env(MACRO_HALO)}]
set west_band [expr {($west_top - $core_bottom) / 4.0}]
proc pin_region {edge low high} {
    format "%s:%.3f-%.3f" $edge $low $high
}
proc stream_pins {prefix} {
    concat [get_ports ${prefix}valid] [get_ports ${prefix}ready] [get_ports ${prefix}data*]
}
set_io_pin_constraint -region [pin_region left [expr {$core_bottom + 3 * $west_band}] $west_top] \
    -pin_names [stream_pins src_]
set_io_pin_constraint -region [pin_region left [expr {$core_bottom + 2 * $west_band}] [expr {$core_bottom + 3 * $west_band}]] \
    -pin_names [stream_pins inter_]
set_io_pin_constraint -region [pin_region left [expr {$core_bottom + $west_band}] [expr {$core_bottom + 2 * $west_band}]] \
    -pin_names [stream_pins cmd_]
set_io_pin_constraint -region [pin_region left $core_bottom [expr {$core_bottom + $west_band}]] \
    -pin_names [concat [get_ports scan_en] [get_ports scan_in*]]
set_io_pin_constraint -region [pin_region bottom [expr {$above_right + 2 * $::env(MACRO_HALO)}] [expr {$core_middle - 4}]] \
    -pin_names [stream_pins wb_]
set_io_pin_constraint -region [pin_region bottom [expr {$core_middle - 3}] [expr {$core_middle + 3}]] \
    -pin_names [concat [get_ports clk] [get_ports rst_n]]
set east_low [expr {$core_bottom + 0.2 * ($mask_bottom - $core_bottom)}]
set_io_pin_constraint -region [pin_region right $east_low [expr {$mask_bottom - 2 * $::env(MACRO_HALO)}]] \
    -pin_names [stream_pins res_]
set_io_pin_constraint -region [pin_region right $core_bottom [expr {$east_low - 2}]] \
    -pin_names [get_ports scan_out*]
# A layout that must drop into the place of an earlier one takes every pin from that layout's
# DEF instead, through a script of place_pin commands.
if {[info exists ::env(PIN_PLACEMENT)]} {
    source $::env(PIN_PLACEMENT)
    puts "floorplan: pins placed from $::env(PIN_PLACEMENT)"
} else {
    place_pins -hor_layers $::env(PIN_HOR_LAYER) -ver_layers $::env(PIN_VER_LAYER)
}

# Report and save
report_design_area
write_stage 2_1_floorplan
