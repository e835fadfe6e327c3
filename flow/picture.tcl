# ============================================================================
# picture.tcl  Picture of one layout stage, read as DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set layout $::env(FLOW_LAYOUT)

foreach lef $lef_files {
  read_lef $lef
}
read_def $results/$layout.def

# Cells and macros with their outlines, without wires or supply straps
set die [[ord::get_db_block] getDieArea]
set microns [expr {[$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image \
  -resolution     [expr {$microns / 1600}] \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Misc/Instances/Names false} \
  $reports/$layout.png
