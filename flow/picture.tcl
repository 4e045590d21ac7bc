# Layout picture

# Read the routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Mark the spare cells
# The picture is drawn without a window, where nothing can be highlighted, so each spare gets an
# obstruction on M9, which holds no other shape, and its cluster shows in M9's colour. The marks
# live only in this session.
set block [ord::get_db_block]
set mark_layer [[[ord::get_db] getTech] findLayer M9]
set mark_margin [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $mark_layer \
            [expr {[$box xMin] - $mark_margin}] [expr {[$box yMin] - $mark_margin}] \
            [expr {[$box xMax] + $mark_margin}] [expr {[$box yMax] + $mark_margin}]
        incr spares
    }
}
puts "picture: $spares spare cells marked on M9"

# Draw cells, macros, M7 and the marks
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
