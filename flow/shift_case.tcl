# ==============================================================================
# shift_case.tcl : the shift SDC with scan_en held at its scan loads
# ==============================================================================
#
# The shift SDC holds the scan_en port at 1. The clock gate's Liberty model
# (ICGx2_ASAP7_75t_L) gives GCLK's falling arc the condition
# "(ENA) + (!ENA * SE)", and OpenSTA, with SE held at 1, then disables the
# default arc that passes the rising edge. Every register behind the four
# regional gates loses its clock, and with it every shift path that starts or
# ends there: in R07's block, 12 of the 16 scan inputs had no hold path in
# the flow's own shift session (make shift_probe). Sign-off times those
# registers.
#
# The flow's shift sessions (flow/repair_hold.tcl, flow/eco.tcl) and the
# hand-off shift SDC therefore read a copy of the shift SDC in which the same
# value is held on the loads of scan_en that choose the scan path: the SE
# pins of the scan flops and the B pins of the scan output gates. The gates'
# SE pins stay free, so that the clock passes. scan_en has no input delay in
# shift mode, so no check starts at the port. The copy is made before the SDC
# is read, so that the port budgets' reference registers (at_mean_arrival)
# are chosen among all registers, as sign-off chooses them.

set shift_case_port_line {set_case_analysis 1 [get_ports scan_en]}

set shift_case_loads_text {# Written by flow/shift_case.tcl in place of the case on the scan_en port,
# which OpenSTA carries to the clock gates' SE pins, where it stops the clock
# of every register behind them: the same value is held on the scan path's
# selects, the SE pin of every scan flop and the scan output gates.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "direction == input && name == SE"]
set_case_analysis 1 [get_pins -of_objects [get_cells scan_out_gate_*] -filter "direction == input && name == B"]}

# Writes the copy of the shift SDC at target and returns target. The port's
# case must stand exactly once, on a line of its own.
proc shift_sdc_for_timer {source target {header ""}} {
  set file [open $source]
  set lines [split [read $file] \n]
  close $file
  set found [lsearch -all -exact $lines $::shift_case_port_line]
  if {[llength $found] != 1} {
    error "shift_case: '$::shift_case_port_line' stands [llength $found] times in $source, not once"
  }
  set lines [lreplace $lines [lindex $found 0] [lindex $found 0] $::shift_case_loads_text]
  file mkdir [file dirname $target]
  set file [open $target w]
  if {$header ne ""} {
    puts $file $header
  }
  puts -nonewline $file [join $lines \n]
  close $file
  return $target
}

# After read_sdc: the case must have reached every scan flop and every
# scan output gate, and no clock gate's SE pin
proc check_shift_case {} {
  set flops 0
  set gates 0
  set held_gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDFH* $master]} {
      incr flops
      if {[sta::pin_sim_logic_value [get_pins $name/SE]] ne "1"} {
        error "shift_case: no case on $name/SE"
      }
    } elseif {[string match scan_out_gate_* $name]} {
      incr gates
    } elseif {[string match ICG* $master]} {
      if {[sta::pin_sim_logic_value [get_pins $name/SE]] ne "X"} {
        lappend held_gates $name
      }
    }
  }
  if {[llength $held_gates]} {
    error "shift_case: clock gates held by a case: $held_gates"
  }
  if {$flops == 0 || $gates == 0} {
    error "shift_case: $flops scan flops and $gates scan output gates found"
  }
  puts "shift_case: case 1 on $flops scan flops' SE pins and $gates scan output gates"
  return [list $flops $gates]
}
