# ==============================================================================
# clock_trunk.tcl : clk_core trunk, taps and regional gates
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The net a cell drives, or nothing for an unconnected dummy load
proc output_net {cell} {
  set output [[sta::sta_to_db_inst $cell] getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# Register and macro clock pins below a clock net, through buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
      set out [output_net $cell]
      if {$out ne ""} {
        lappend sinks {*}[clock_sinks $out]
      }
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Mean pin position in microns
proc centroid {pins} {
  set dbu [[ord::get_db_block] getDefUnits]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# A point inside a macro or its halo goes to the nearer side edge
proc clear_of_macros {x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] / double($dbu) - 2.0}]
    set x_max [expr {[$box xMax] / double($dbu) + 2.0}]
    set y_min [expr {[$box yMin] / double($dbu) - 2.0}]
    set y_max [expr {[$box yMax] / double($dbu) + 2.0}]
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      set x [expr {$x - $x_min < $x_max - $x ? $x_min : $x_max}]
    }
  }
  return [list $x $y]
}

proc move_to {inst x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Regional gates
# ------------------------------------------------------------------------------

set gates [dict create]
foreach cell [get_cells -hierarchical *u_gate_*] {
  if {![string match ICG* [get_property $cell ref_name]]} continue
  regexp {u_gate_([a-z]+)} [get_full_name $cell] -> region
  dict set gates $region $cell
}
if {![dict size $gates]} {
  error "no regional clock gate found"
}

# ------------------------------------------------------------------------------
# Gates at the centroid of their sinks, enable flops beside them
# ------------------------------------------------------------------------------

set enable_cells {}

# The enable flop has QN only, so an inverter stands between it and ENA.
# Every cell from the flop to ENA is moved beside the gate.
dict for {region gate} $gates {
  set gate_name [get_full_name $gate]
  set sinks [clock_sinks [get_nets -of_objects [get_pins $gate_name/GCLK]]]
  lassign [clear_of_macros {*}[centroid $sinks]] gate_x gate_y
  move_to [sta::sta_to_db_inst $gate] $gate_x $gate_y
  puts [format "Gate %-6s %5d sinks, placed at %.1f %.1f" $region [llength $sinks] $gate_x $gate_y]

  # A buffer that placement repair put anywhere on the enable chain is
  # bypassed, so that only the flop, the inverter that its QN needs and wire
  # are left before ENA. A buffer that still drives other loads stays for them.
  set enable_pin [[sta::sta_to_db_inst $gate] findITerm ENA]
  set sink $enable_pin
  for {set depth 0} {$depth < 8} {incr depth} {
    set buffer [[[$sink getNet] getFirstOutput] getInst]
    set master [[$buffer getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set buffered [$sink getNet]
      $sink disconnect
      $sink connect [[$buffer findITerm A] getNet]
      puts "  enable chain taken off [$buffer getName]"
      if {[llength [$buffered getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffered
      }
    } elseif {[regexp {^INV} $master]} {
      set sink [$buffer findITerm A]
    } else {
      break
    }
  }

  set net [$enable_pin getNet]
  set offset 0.54
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    move_to $driver $gate_x [expr {$gate_y + $offset}]
    lappend enable_cells $driver
    set offset [expr {$offset + 0.54}]
    if {[[$driver getMaster] isSequential]} {
      puts "  enable flop [$driver getName], [expr {$depth}] cells before ENA"
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {![[$driver getMaster] isSequential]} {
    error "no enable flop within four cells of $gate_name/ENA"
  }

  # The chain's other loads are moved behind a buffer of their own, and the
  # chain's nets are held from here on, so that no later repair can put a
  # buffer between the enable flop and its gate. The flops' QN also feed
  # logic and scan inputs elsewhere, and repairs had buffered those loads
  # together with the inverter.
  set pin [get_pins $gate_name/ENA]
  for {set depth 0} {$depth < 4} {incr depth} {
    set net     [get_nets -of_objects $pin]
    set driver  [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set others  {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_full_name $load] ne [get_full_name $pin]} {
        lappend others $load
      }
    }
    if {[llength $others]} {
      lassign [[sta::sta_to_db_inst $driver] getLocation] x y
      set name enable_fanout_${region}_$depth
      insert_buffer -net [get_full_name $net] -load_pins $others -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name $name
      puts "  [llength $others] other loads of [get_full_name $net] moved behind $name"
    }
    set_dont_touch $net
    if {[[[sta::sta_to_db_inst $driver] getMaster] isSequential]} break
    set pin [get_pins -of_objects $driver -filter "direction == input"]
  }
}

# ------------------------------------------------------------------------------
# Trunk: one driver under the pin and one tap for each branch
# ------------------------------------------------------------------------------

# Each branch has its own wire from a driver under the pin, so that no tap
# carries the capacitance of the other branches' wires. A tap buffer costs
# about 30 ps at SS, so a gate more than 120 um of wire from the pin hangs
# on its trunk wire directly. A repeater halfway along such a wire was tried
# and cost more than it saved.
set driver_cell BUFx24_ASAP7_75t_L
set tap_cell    BUFx16f_ASAP7_75t_L

set pin_box  [[$block findBTerm clk_core] getBBox]
set core_box [$block getCoreArea]
set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y    [expr {[$core_box yMax] / double($dbu) - 1.0}]

# Sinks of the ungated branch, before any trunk cell is added. They lie all
# over the block, so those east and west of the pin get a tap each.
set free_sinks [dict create free_west {} free_east {}]
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lassign [centroid $pin] x y
  dict lappend free_sinks [expr {$x > $pin_x ? "free_east" : "free_west"}] $pin
}

set trunk_cells {}
set trunk_nets  {}
set taps        [dict create]
set offset      0.0
foreach region [concat [dict keys $gates] [dict keys $free_sinks]] {
  if {[dict exists $free_sinks $region]} {
    set loads [dict get $free_sinks $region]
    if {![llength $loads]} continue
    lassign [clear_of_macros {*}[centroid $loads]] tap_x tap_y
    puts [format "Ungated sinks %-9s %4d, tap at %.1f %.1f" $region [llength $loads] $tap_x $tap_y]
  } else {
    set loads [get_pins [get_full_name [dict get $gates $region]]/CLK]
    lassign [centroid $loads] tap_x tap_y
    set tap_y [expr {$tap_y - 0.54}]
  }
  set length [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
  puts [format "Trunk to %-6s %5.1f um" $region $length]

  set trunk_driver [insert_buffer -net clk_core -load_pins $loads -buffer_cell $driver_cell \
    -location [list [expr {$pin_x + $offset}] $pin_y] \
    -buffer_name clk_core_trunk_$region -net_name clk_core_trunk_$region]
  set offset [expr {$offset > 0 ? -$offset : -$offset + 1.5}]
  set wire [output_net $trunk_driver]
  lappend trunk_cells $trunk_driver
  lappend trunk_nets $wire
  set tap $trunk_driver
  if {[dict exists $free_sinks $region] || $length <= 120.0} {
    set tap [insert_buffer -net [get_full_name $wire] -load_pins $loads -buffer_cell $tap_cell \
      -location [list $tap_x $tap_y] \
      -buffer_name clk_core_tap_$region -net_name clk_core_$region]
    lappend trunk_cells $tap
  }
  dict set taps $region $tap
}

# ------------------------------------------------------------------------------
# Trunk wiring rule and protection
# ------------------------------------------------------------------------------

# Double width and spacing on the trunk layers
create_ndr -name clock_trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
assign_ndr -ndr clock_trunk -net clk_core
foreach wire $trunk_nets {
  assign_ndr -ndr clock_trunk -net [get_full_name $wire]
}

set_dont_touch [get_nets clk_core]
foreach wire $trunk_nets {
  set_dont_touch $wire
}
foreach cell $trunk_cells {
  set_dont_touch $cell
}
dict for {region gate} $gates {
  set_dont_touch $gate
  set_dont_touch [output_net [dict get $taps $region]]
}

# Nets below which the tree builder works
set branch_nets [dict create]
foreach region [dict keys $free_sinks] {
  if {[dict exists $taps $region]} {
    dict set branch_nets $region [get_full_name [output_net [dict get $taps $region]]]
  }
}
dict for {region gate} $gates {
  dict set branch_nets $region [get_full_name [output_net $gate]]
}

# ------------------------------------------------------------------------------
# Legal and held
# ------------------------------------------------------------------------------

# Gates, enable chains and trunk cells are legalized once and then held, so
# that the tree buffers placed around them later cannot push them away
detailed_placement
foreach cell [concat $trunk_cells [dict values $gates]] {
  [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}
foreach inst $enable_cells {
  $inst setPlacementStatus FIRM
}
