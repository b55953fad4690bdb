# TIMING SET-UP
# Slow corner, the functional SDC as after the tree, and extracted parasitics.
set read_libraries 1
source [file join [file dirname [info script]] read_layout.tcl]

set ::clock_tree_built 1
read_sdc [input_file CHECK_SDC]
set_propagated_clock [all_clocks]

# PARASITICS
set parasitics [setting CHECK_PARASITICS]
if { $parasitics == "signoff" } {
  set spef [setting CHECK_SPEF]
  set signoff_dir [setting CHECK_SIGNOFF]
  if { ![file isfile $spef] } {
    verdict [list "no sign-off SPEF $spef"]
  }

  # The run's report holds a hash of every file it read, which ties the SPEF
  # to this DEF. A SPEF left over from another layout would pass unnoticed.
  set report [file join $signoff_dir report.json]
  if { ![file isfile $report] } {
    verdict [list "no report.json in $signoff_dir to show which DEF $spef came from"]
  }
  package require json
  set handle [open $report]
  set inputs [dict get [json::json2dict [read $handle]] inputs]
  close $handle
  set def_hash [lindex [exec sha256sum [input_file CHECK_DEF]] 0]
  if { [lsearch -exact [dict values $inputs] $def_hash] < 0 } {
    verdict [list "the sign-off run in $signoff_dir did not read [setting CHECK_DEF]"]
  }

  puts "parasitics: signoff $spef"
  read_spef $spef
} elseif { $parasitics == "extract" } {
  set routed 0
  foreach net [$block getNets] {
    if { [$net getWire] != "NULL" } {
      set routed 1
      break
    }
  }
  if { !$routed } {
    verdict [list "[setting CHECK_DEF] has no routed wires to extract"]
  }
  # through a SPEF file, as the flow's final report does
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [input_file CHECK_RCX]
  close [file tempfile extracted /tmp/check_parasitics.spef]
  write_spef $extracted
  if { [file size $extracted] == 0 } {
    file delete $extracted
    error "extraction wrote no parasitics"
  }
  puts "parasitics: extract [setting CHECK_DEF] with [setting CHECK_RCX]"
  read_spef $extracted
  file delete $extracted
} else {
  verdict [list "CHECK_PARASITICS is '$parasitics', not signoff or extract"]
}

# Drivers whose loads lack parasitics, fully or in part. Each check then
# requires its own nets to be complete.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation] } {
  error "unparsed parasitic annotation report"
}
set missing_parasitics {}
set section {}
foreach line [split $annotation "\n"] {
  if { [string match "Found * partially unannotated drivers*" $line] } {
    set section partial
    continue
  } elseif { [string match "Found * unannotated drivers*" $line] } {
    set section whole
    continue
  }
  if { ![regexp {^ (\S+)\s*$} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin == {} } {
    set pin [get_ports -quiet $name]
  }
  if { [llength $pin] != 1 } {
    error "unparsed driver $name in the parasitic annotation report"
  }
  if { $section == "whole" } {
    set term [$block findBTerm [get_full_name $pin]]
    if { $term == "NULL" } {
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr { $net == {} ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1 }]
    } else {
      set net [$term getNet]
      set loads [expr { $net == "NULL" ? 0 : [llength [$net getITerms]] }]
    }
    if { $loads == 0 } {
      continue
    }
  }
  dict set missing_parasitics [get_full_name $pin] $pin
}
puts "parasitics missing on [dict size $missing_parasitics] loaded nets"
