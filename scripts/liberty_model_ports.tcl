# ==============================================================================
# liberty_model_ports.tcl : port slacks of the flat block or its model
# ==============================================================================

set kind   $::env(PORTS_KIND)
set corner [string toupper $::env(PORTS_CORNER)]

# ------------------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------------------

# The model's libraries are read as the top reads them: the early one for
# min analysis and the late one for max analysis of the corner
set scene [string tolower $corner]
define_corners $scene
foreach lib [concat $::env(LIBS_$corner) $::env(LIBS_${corner}_SLVT)] {
  read_liberty -corner $scene $lib
}
if {$kind eq "model"} {
  read_liberty -corner $scene -min $::env(PORTS_LIB_EARLY)
  read_liberty -corner $scene -max $::env(PORTS_LIB_LATE)
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$kind eq "model"} {
  read_lef $::env(PORTS_LEF)
}

read_verilog $::env(PORTS_NETLIST)
link_design $::env(PORTS_TOP)

if {$kind eq "model"} {
  # The model must stand in for the block, not an empty shell
  set block_cells [get_lib_cells */$::env(DESIGN_NAME)]
  if {[llength $block_cells] != 2} {
    puts "\[ERROR PORTS\] [llength $block_cells] Liberty cells $::env(DESIGN_NAME), not an early and a late one"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Budgets are read against the clock port: with the tree left ideal while the
# SDC is read, at_mean_arrival gives no reference pin
set ::clock_tree_built 0
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]

# The SPEF follows the SDC, so that the port loads are in place before the
# first delay calculation: a load changed after it is not seen in full
if {$kind eq "flat"} {
  read_spef $::env(PORTS_SPEF)
}

# The model carries the block's derates in its arcs, so the top's derates,
# here the SDC's own, stay off its cell
if {$kind eq "model"} {
  foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay $block_cells
  }
}

# ------------------------------------------------------------------------------
# Port slacks, derated
# ------------------------------------------------------------------------------

# An input that reaches no cell has no slack and is marked unread
proc slack_text {port side} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    return unread
  }
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend ports $port
  }
}

set table [dict create]
foreach port $ports {
  dict set table [get_full_name $port] [list [slack_text $port max] [slack_text $port min]]
}

set file [open $::env(PORTS_OUT) w]
foreach clock [all_clocks] {
  puts $file [format "clock\t%s\t%.3f" [get_name $clock] [get_property $clock period]]
}

# Clock insertion of the flat block: earliest and latest derated rising
# clock edge at its registers
if {$kind eq "flat"} {
  foreach clock [all_clocks] {
    set early {}
    set late  {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set value [get_property $pin arrival_min_rise]
      if {[string is double -strict $value]} {
        lappend early $value
      }
      set value [get_property $pin arrival_max_rise]
      if {[string is double -strict $value]} {
        lappend late $value
      }
    }
    if {[llength $early] && [llength $late]} {
      puts $file [format "insertion\t%s\t%.3f\t%.3f\t%d" [get_name $clock] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $late]]
    }
  }
}

# Arrival at the model's clock pins, which the tree arcs add to
if {$kind eq "model"} {
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    set pin [get_pins u_block/$source]
    puts $file [format "insertion\t%s\t%.3f\t%.3f\t1" [get_name $clock] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
foreach port $ports {
  set name [get_full_name $port]
  puts $file [join [concat port $name [get_property $port direction] [dict get $table $name]] \t]
}
close $file
puts "ports: [llength $ports] ports written to $::env(PORTS_OUT)"
