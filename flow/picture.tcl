# ============================================================================
# picture.tcl  Picture of one layout stage, read as DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set layout $::env(FLOW_LAYOUT)

foreach lef $lef_files {
  read_lef $lef
}
read_def $results/$layout.def

set die [[ord::get_db_block] getDieArea]
set microns [expr {[$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

# A placed stage shows cells and macros with their outlines. The routed
# design shows its signal and clock wires too, without supply straps or fill.
if {[string match *final $layout]} {
  save_image \
    -resolution     [expr {$microns / 1600}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Misc/Instances/Names false} \
    $reports/$layout.png
} else {
  save_image \
    -resolution     [expr {$microns / 1600}] \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Misc/Instances/Names false} \
    $reports/$layout.png
}
