# ==============================================================================
# shift_probe.tcl : scan input hold paths in a shift session, at SS
# ==============================================================================

# PROBE_SDC sdc reads the shift SDC as it stands, with the case on the scan_en
# port; PROBE_SDC flow reads the copy that the flow's shift sessions read,
# with the case on the scan flops and scan output gates (flow/shift_case.tcl)
set probe $::env(PROBE_SDC)
set corners {ss}
set database $::env(BUILD_DIR)/final/$::env(DESIGN_NAME).final.odb
source flow/finish_load.tcl
set spef $::env(BUILD_DIR)/views/$::env(DESIGN_NAME)_ss.spef

read_spef -corner ss $spef
set ::clock_tree_built 1
if {$probe eq "flow"} {
  source flow/shift_case.tcl
  read_sdc [shift_sdc_for_timer $::env(SDC_SHIFT) $stage_dir/shift_timer.sdc]
  check_shift_case
} elseif {$probe eq "sdc"} {
  read_sdc $::env(SDC_SHIFT)
} else {
  error "shift_probe: PROBE_SDC is '$probe', not sdc or flow"
}
read_spef -corner ss $spef
set_propagated_clock [all_clocks]

# First flop behind a scan input, through buffers and delay cells
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        return [$inst getName]
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set next [$other getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc report_heads {file label} {
  puts $file "$label"
  puts $file [format "%-12s %-8s %5s %9s  %s" port clock paths "hold ps" "chain head"]
  foreach port [get_ports scan_in*] {
    set head [chain_head $port]
    if {$head eq ""} {
      puts $file [format "%-12s no chain head found" [get_full_name $port]]
      continue
    }
    set clock [get_property [lindex [get_property [get_pins $head/CLK] clocks] 0] name]
    set paths [find_timing_paths -from $port -path_delay min]
    set slack "-"
    if {[llength $paths]} {
      set slack [format %.1f [get_property [lindex $paths 0] slack]]
    }
    puts $file [format "%-12s %-8s %5d %9s  %s" [get_full_name $port] $clock [llength $paths] $slack $head]
  }
  puts $file ""
}

# Endpoints with a hold check, and scan inputs with a hold path
set timed 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    incr timed
  }
}
set file [open $stage_dir/report_$probe.txt w]
report_heads $file [dict get {
  sdc  "Shift SDC as it stands: case 1 on the scan_en port"
  flow "Flow's shift sessions: case 1 on the scan flops' SE pins and the scan output gates"} $probe]
puts $file "hold endpoints timed at SS: $timed of [llength [sta::endpoints]] endpoints"
close $file
