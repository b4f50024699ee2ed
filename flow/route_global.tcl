# ==============================================================================
# route_global.tcl : global route and routed timing repair
# ==============================================================================

if {![info exists database]} {
  set database $::env(BUILD_DIR)/hold_shift/$::env(DESIGN_NAME).hold_shift.odb
}
source flow/finish_load.tcl

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------

# A net named like an instance breaks yosys and the SPEF reader, which takes
# the net's nodes for the cell's pins, so such a net gets a suffix
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  puts "Net $name renamed $new_name"
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Signals stay on M2 to M7 (M1 is pin access only), and M8 and M9 are the
# top's. Clocks keep off M2 and M3, where the short local nets crowd.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Share of each layer's tracks held back from the global router, chosen
# from trial routes of the placed block. M2 and M3 give up the most, since
# pin access crowds them in detailed routing.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# The router takes its clock nets from the timer, so the SDC comes first. Its
# port budgets follow a register near the tree's mean arrival, picked here
# from placement parasitics and timed from the routed ones below.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# ------------------------------------------------------------------------------
# Electrical repair before the route
# ------------------------------------------------------------------------------

# scan_en is a constant in both modes, so repair_design would leave its
# thousands of loads unbuffered. The case is lifted for this repair, and the
# clock gates, whose SE pins it reaches, lose dont_touch meanwhile. Their
# enable chains stay held from the tree stage on (clock_trunk.tcl), since
# only wire and the one inverter may lie between flop and gate.
# The repair runs on placement parasitics, because on routed ones each new
# buffer routes the whole net again.
set gates {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend gates $inst
  }
}
unset_case_analysis [get_ports scan_en]

repair_design
detailed_placement

set_case_analysis 0 [get_ports scan_en]
foreach gate $gates {
  $gate setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt \
  -verbose
estimate_parasitics -global_routing

timing_summary $stage_dir/timing_before_repair.txt $corners

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing

# No timing repair at this stage. On global-route parasitics a repair of the
# 509 endpoints left by the tree (-39 ps at SS) made no progress in 14
# minutes, with Vt swaps and sizing alone in 10. Setup and hold are repaired
# by the ECO stage on the routed database, from extracted parasitics.
check_placement -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF states no antenna rule, so this finds nothing
# unless the LEF changes. A net left after repair stops the stage.
set antennas [check_antennas -report_file $stage_dir/antennas.txt]
if {$antennas} {
  repair_antennas -iterations 5 -ratio_margin 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  set antennas [check_antennas -report_file $stage_dir/antennas.txt]
  if {$antennas} {
    error "route_global: $antennas nets still break the antenna rules"
  }
}

connect_supplies
write_db $stage_dir/$design.route_global.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/hold_$corner.txt
}
timing_summary $stage_dir/summary_timing.txt $corners
source flow/endpoints.tcl
endpoint_slacks $stage_dir/endpoints.txt ss
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
report_wire_length -global_route -summary
report_design_area
