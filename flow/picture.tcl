# Layout picture

# Read the placed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_3_detail_place.def

# Draw cells, macros and the pin straps
# The M1 and M2 rails and the M5 and M6 straps would hide the cells at this scale.
set options {}
foreach layer {M1 M2 M3 M5 M6 V1 V2 V3 V4 V5 V6} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$options $::env(PICTURE)
