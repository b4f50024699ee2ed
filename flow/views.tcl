# ==============================================================================
# views.tcl : hand-off netlist, parasitics, abstract and constraints
# ==============================================================================

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set database  $::env(VIEWS_ODB)
file mkdir $views_dir

source flow/views_stamp.tcl

# ------------------------------------------------------------------------------
# Netlists, layout, abstract and constraints, common to every corner
# ------------------------------------------------------------------------------

if {$corner eq "none"} {
  set design    $::env(DESIGN_NAME)
  set stage_dir $::env(STAGE_DIR)
  read_db $database

  # Fill, decap, taps and end caps carry no logic
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_physical.v
  stamp_view $views_dir/$design.v //
  stamp_view $views_dir/${design}_physical.v //

  write_def $views_dir/$design.def

  # Obstructions get their pin cut-outs in lef_abstract.py
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.raw.lef

  # The functional SDC is handed off as it is. The shift SDC is handed off
  # with scan_en held at the scan flops and the scan output gates rather than
  # at the port, as the flow's shift sessions read it, since OpenSTA passes
  # no clock through a clock gate whose SE is held (flow/shift_case.tcl)
  set sdc $::env(SDC_FUNC)
  file copy -force $sdc $views_dir/[file tail $sdc]
  stamp_view $views_dir/[file tail $sdc] # "as a copy of $sdc"
  source flow/shift_case.tcl
  set sdc $::env(SDC_SHIFT)
  shift_sdc_for_timer $sdc $views_dir/[file tail $sdc]
  stamp_view $views_dir/[file tail $sdc] # \
    "(flow/shift_case.tcl) from $sdc, with the case of scan_en on the scan flops and scan output gates"
  exit
}

# ------------------------------------------------------------------------------
# One corner: parasitics
# ------------------------------------------------------------------------------

set corners [list $corner]
source flow/finish_load.tcl
set spef  $views_dir/${design}_$corner.spef
set slews $::env(VIEW_SLEWS)

# Before routing there is nothing to extract, so a trial run on an earlier
# database takes the placement estimate. The estimate is made before the SDC
# is read: a second one would fold the SDC's port loads into the wires, and
# the model's output arcs would count them twice.
set placement_estimate [expr {$::env(VIEWS_PARASITICS) eq "placement"}]
if {$placement_estimate} {
  estimate_parasitics -placement -spef_file $spef
} else {
  extract_layout $spef
  read_spef -corner $corner $spef
}

# ------------------------------------------------------------------------------
# One corner: input slews under the SDC's drivers
# ------------------------------------------------------------------------------

# The model is written without the drivers (flow/views_model.tcl), but the
# slews they give reach the first cells, the clock roots most of all, so they
# are kept as input transitions
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {!$placement_estimate} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
unset_timing_derate

set file [open $slews w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      puts $file [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" \
        $edge $side [get_property $port slew_${side}_$edge] $name]
    }
  }
}
close $file
