# Layout picture

# Read the routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Draw cells, macros and M7
# M7 holds the supply pin straps and the longest signal wires. The lower layers would hide
# the cells at this scale.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
    lappend options -display_option [list Layers/$layer false]
}
foreach group {{Physical/Fill cell} Physical/Welltap} {
    lappend options -display_option [list Instances/$group false]
}
save_image -width 1000 {*}$options $::env(PICTURE)
