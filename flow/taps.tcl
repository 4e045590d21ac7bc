# Well taps

source [file join [file dirname [info script]] common.tcl]
load_stage 2_2_scan

# Place taps and end caps
# Rows were cut around the macros at the floorplan, so no halo is given here.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R

write_stage 2_3_taps
