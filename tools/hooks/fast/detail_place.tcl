# Fast grade: detail place

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reset_ports.tcl]
route_reset_high

# Hold the port buffers at their size
# The grade's models were written from a layout whose reset and ready ports had BUFx12f and
# BUFx6f buffers, and they read the reset's paths through the block up to 11 ps faster than the
# sign-off did. With every port buffer held from here on (BUFx2 and BUFx3), a trial's models
# agreed with the block's own timing within 1.2 ps on every hand-off item. The scan enable's
# buffer stays free: held, it stalled the repair on the clock gates' enables, and the models
# hold the scan enable constant.
set kept 0
foreach port [get_ports *] {
    if {[get_full_name $port] eq "scan_en"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer]} {
            set_dont_touch $cell
            incr kept
        }
    }
}
puts "hook: $kept port buffers held"
