# ==============================================================================
# repair_hold.tcl : hold repair before routing, one mode a session
# ==============================================================================

# HOLD_MODE func reads the tree's setup-repaired database, shift the result
# of the func round. In shift mode the chain heads see their clock about
# 260 ps after the scan input port (R04 missed hold there by 20 ps), and
# the func round does not time the scan inputs or SI pins. The shift round's
# delay cells drive SI pins and scan nets alone, which func mode does not
# time with scan enable held low. Before release 1.1 this round saw no
# register behind the regional gates, and so none of 12 of the 16 scan
# inputs' chain heads.
set mode       $::env(HOLD_MODE)
set stage_name hold_$mode
set previous   [dict get {func repair_tree shift hold_func} $mode]
set database   $::env(BUILD_DIR)/$previous/$::env(DESIGN_NAME).$previous.odb
source flow/finish_load.tcl

# The shift session reads the shift SDC with scan_en held at the scan flops
# and the scan output gates rather than at the port, so that the registers
# behind the regional gates keep their clock (flow/shift_case.tcl)
set ::clock_tree_built 1
if {$mode eq "shift"} {
  source flow/shift_case.tcl
  read_sdc [shift_sdc_for_timer $::env(SDC_SHIFT) $stage_dir/shift_timer.sdc]
  check_shift_case
} else {
  read_sdc $::env(SDC_FUNC)
}
estimate_parasitics -placement

timing_summary $stage_dir/timing_before_repair.txt $corners
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 \
  > $stage_dir/hold_before_repair.txt

# Hold repair may use the HB delay cells, which the platform's xp rule bars
# from everything else: one delay cell replaces a chain of buffers on the
# scan inputs and SRAM write data.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}]
set margin [dict get [list func $::env(CTS_HOLD_MARGIN) shift $::env(SHIFT_HOLD_MARGIN)] $mode]
if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent 20 -verbose} message]} {
  puts "Hold repair stopped: $message"
}
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $stage_dir/$design.$stage_name.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

timing_summary $stage_dir/summary_timing.txt $corners
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 \
    > $stage_dir/hold_$corner.txt
}
report_design_area
