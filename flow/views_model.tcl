# ==============================================================================
# views_model.tcl : early and late timing models of one corner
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
# Constraints of the model
# ------------------------------------------------------------------------------

# The top drives the ports itself, so the model is timed from a copy of the
# functional SDC without set_driving_cell, with the slews those drivers give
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

# Budgets count from the clock ports, as the top sees them: with the tree
# left ideal while the SDC is read, at_mean_arrival gives no reference pin.
# The loads that the SDC sets count only once the SPEF is read again.
set ::clock_tree_built 0
read_sdc $model_sdc
if {!$placement_estimate} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The SDC's derates stay in force and are folded into every figure below.
# Clock uncertainty is the top's, so it is taken out.
set_clock_uncertainty 0 [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# ------------------------------------------------------------------------------
# Figures of the model
# ------------------------------------------------------------------------------

set figures_path $stage_dir/${design}_${corner}_figures.tsv
set figures [open $figures_path w]

# Property value in ps, or none where no path gives one
proc figure {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

# Arrivals at a pin by launch, in ps: {kind clock edge rise|fall min|max},
# where kind is register for a clock edge and input for an input delay
proc launch_arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) (.*)$} [$path tag] -> clock mark rest]
            || [string match "(clock*" $rest]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set kind [expr {[regexp {(^| )input } $rest] ? "input" : "register"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        set key [list $kind $clock $edge $rf $side]
        if {[dict exists $found $key]} {
          set time [tcl::mathfunc::$side $time [dict get $found $key]]
        }
        dict set found $key $time
      }
      $paths finish
    }
  }
  return $found
}

# Net of a port as OpenSTA names it, or nothing if it reaches no cell
proc port_net {port} {
  set net [[$::block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    return {}
  }
  return [get_nets -quiet [$net getName]]
}

# Library, cell and clocks
set die [$block getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts $figures [join [list library $corner [lindex $::env(LIBS_[string toupper $corner]) 0]] \t]
puts $figures [format "cell\t%s\t%.3f" $design \
  [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]
set clock_ports {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  lappend clock_ports $port
  puts $figures [format "clock\t%s\t%.3f\t%s" [get_name $clock] [get_property $clock period] $port]
}

# Clock insertion: earliest and latest derated arrival at the registers, from
# each edge at the clock port
foreach clock [all_clocks] {
  set times [dict create]
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    incr count
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
      set value [figure $pin $property]
      if {$value ne "none"} {
        dict lappend times $property $value
      }
    }
  }
  set row [list tree [get_name $clock] $count]
  foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
    lassign [lrange [split $property _] 1 2] side edge
    if {![dict exists $times $property]} {
      lappend row none
      continue
    }
    set edge_time [sta::time_sta_ui [[sta::find_clock [get_name $clock]] time $edge]]
    lappend row [format %.3f [expr {[tcl::mathfunc::$side {*}[dict get $times $property]] - $edge_time}]]
  }
  puts $figures [join $row \t]
}

# Inputs: setup and hold against the clock of the port's input delay. With
# the budget taken out, setup is the period less the slack and hold is the
# negative slack: the late data path against the early capture clock, and
# the early data path against the late one.
set scene [sta::find_scene $corner]
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net  [port_net $port]
  set load [expr {[llength $net] ? [sta::capacitance_sta_ui [$net capacitance $scene max]] : 0.0}]
  set row  [list input $name [format %.4f $load]]
  if {$name in $clock_ports} {
    puts $figures [join [concat $row clock] \t]
    continue
  }
  if {![llength $net]} {
    puts $figures [join [concat $row unread] \t]
    continue
  }
  set pin [sta::get_port_pin $port]
  set clocks [lsort -unique [lmap key [dict keys [launch_arrivals $pin]] {lindex $key 1}]]
  if {[llength $clocks] != 1} {
    puts $figures [join [concat $row [expr {[llength $clocks] ? "several" : "none"}]] \t]
    continue
  }
  set clock  [lindex $clocks 0]
  set period [get_property [get_clocks $clock] period]
  lappend row $clock
  foreach rf {rise fall} {
    set slack   [figure $port slack_max_$rf]
    set arrival [figure $pin arrival_max_$rf]
    lappend row [expr {$slack eq "none" ? "none" : [format %.3f [expr {$period - $slack - $arrival}]]}]
  }
  foreach rf {rise fall} {
    set slack   [figure $port slack_min_$rf]
    set arrival [figure $pin arrival_min_$rf]
    lappend row [expr {$slack eq "none" ? "none" : [format %.3f [expr {$arrival - $slack}]]}]
  }
  puts $figures [join $row \t]
}

# Outputs: arrival and slew at each load of the table, the early ones for
# the early library and the late ones for the late library. The SDC's 5 and
# 10 fF are points of the table. Once delays have been calculated, a new
# port load is not seen in full until the SPEF is read again, so the SPEF is
# read at each load: without it, 1.25 fF gave the arrival of 10 fF.
set loads {1.25 2.5 5 10 20 40 80}
puts $figures [join [concat loads $loads] \t]
foreach load $loads {
  set_load $load [all_outputs]
  if {!$placement_estimate} {
    read_spef -corner $corner $spef
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port [all_outputs] {
    set pin  [sta::get_port_pin $port]
    set row  [list output [get_full_name $port] $load]
    foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
      lappend row [figure $pin $property]
    }
    dict for {key time} [launch_arrivals $pin] {
      lappend row [join $key ,]=[format %.3f $time]
    }
    puts $figures [join $row \t]
  }
}
close $figures

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach side {early late} {
  set lib $views_dir/${design}_${corner}_$side.lib
  exec python3 scripts/liberty_views.py $figures_path --side $side --out $lib
  stamp_view $lib /* "with scripts/liberty_views.py from [file tail $database]"
}
