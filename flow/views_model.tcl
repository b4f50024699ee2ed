# ==============================================================================
# views_model.tcl : timing model of one corner
# ==============================================================================

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set database  $::env(VIEWS_ODB)
set corners   [list $corner]
source flow/finish_load.tcl
source flow/views_stamp.tcl
set view_script flow/views_model.tcl
set spef  $views_dir/${design}_$corner.spef
set slews $::env(VIEW_SLEWS)
set placement_estimate [expr {$::env(VIEWS_PARASITICS) eq "placement"}]
if {$placement_estimate} {
  estimate_parasitics -placement
} else {
  read_spef -corner $corner $spef
}

# ------------------------------------------------------------------------------
# One corner: timing model
# ------------------------------------------------------------------------------

# write_timing_model folds the clock port's driving cell into every arc, and
# the top drives the port itself, so the model is written from a copy of the
# functional SDC without set_driving_cell, with the slews measured above
set source [open $::env(SDC_FUNC)]
set lines  [split [read $source] \n]
close $source
set source [open $slews]
set transitions [read $source]
close $source
set model_sdc $stage_dir/${design}_func_model.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
puts $copy $transitions
close $copy

# The loads that the SDC sets count only once the SPEF is read again
set ::clock_tree_built 1
read_sdc $model_sdc
if {!$placement_estimate} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views_dir/${design}_$corner.lib
stamp_view $views_dir/${design}_$corner.lib /*

report_checks -path_delay min_max -group_path_count 3 -digits 1 > $stage_dir/timing_$corner.txt
timing_summary $stage_dir/summary_timing.txt $corners
