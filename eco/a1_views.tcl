# ============================================================================
# a1_views.tcl  A1 database, netlist and checks from the spliced DEF
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_def $results/milos_ece_final.def
set clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set faults [check_wiring]
detailed_route -check_only -output_drc $reports/a1_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "a1_views: $faults wiring faults, $violations routing rule violations"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db      $results/milos_ece_final.odb
write_verilog $results/milos_ece_final.v
write_sdc     $results/milos_ece_final.sdc
