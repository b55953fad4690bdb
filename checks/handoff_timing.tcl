# INPUTS
foreach name {HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_RECORD HANDOFF_PATHS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "$name is not set"
  }
}
foreach path [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if { ![file readable $path] } {
    error "no file $path"
  }
}
set corner $::env(HANDOFF_CORNER)
set misses {}

# NETLIST AND PARASITICS
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design bpu
puts "netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports, [llength [get_nets *]] nets"

# The netlist keeps the fill, decap and tap cells of the layout, which have no
# timing view and become empty boxes.
set physical {}
set unknown {}
foreach cell [get_cells *] {
  if { [lsearch -exact {"" NULL} [get_lib_cells -quiet -of_objects $cell]] >= 0 } {
    set master [get_property $cell ref_name]
    if { [regexp {^(FILLER|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$} $master] } {
      dict incr physical $master
    } else {
      dict incr unknown $master
    }
  }
}
puts "instances without a timing view: [tcl::mathop::+ 0 {*}[dict values $physical]] fill, decap and tap cells\
  of [dict size $physical] kinds"
dict for {master count} $unknown {
  lappend misses "$count instances of $master have no timing view"
}

read_spef $::env(HANDOFF_SPEF)

# Nets without parasitics are explained only where the driver has no load:
# unused adder outputs and the SRAM read bits that the tables ignore.
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unloaded 0
set loaded {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin == "" } {
    lappend misses "unannotated driver $name is not in the netlist"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if { $net != "" } {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  }
  if { [llength $loads] == 0 } {
    incr unloaded
  } else {
    lappend loaded "$name ([llength $loads] loads)"
  }
}
puts "unannotated drivers: $unloaded without a load, [llength $loaded] with loads"
foreach name $loaded {
  lappend misses "no parasitics on the net of $name"
}

# CONSTRAINTS
set SIGNOFF_ROLE [dict get {ss slow tt typical ff fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The worst path of each group goes to the path report, the worst of all to the record.
report_checks -path_delay max -group_path_count 1 -digits 1 > $::env(HANDOFF_PATHS)
report_checks -path_delay min -group_path_count 1 -digits 1 >> $::env(HANDOFF_PATHS)
foreach {delay check} {max setup min hold} {
  set path {}
  foreach candidate [find_timing_paths -path_delay $delay -group_path_count 1] {
    if { $path == {} || [get_property $candidate slack] < [get_property $path slack] } {
      set path $candidate
    }
  }
  puts [format "worst %s path at %s: %s to %s, slack %.1f ps" $check $corner \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach clock {clk axi_clk} {
  set mean_arrival($clock) [mean_clock_arrival $clock]
  puts [format "mean clock arrival at the registers of %s: %.1f ps" $clock $mean_arrival($clock)]
}

# PATHS THROUGH THE SRAMS
# The SRAM has a typical view only, so any port path that meets a macro is an
# estimate.
proc meets_sram { path } {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property [get_cells -of_objects $pin] ref_name] == $::env(HANDOFF_SRAM_MASTER) } {
      return 1
    }
  }
  return 0
}

set record [open $::env(HANDOFF_RECORD) w]
puts $record "corner $corner"
foreach clock {clk axi_clk} {
  puts $record [format "mean_arrival %s %.2f" $clock $mean_arrival($clock)]
}
set through 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name == "clk" } {
    continue
  }
  set side [expr { [get_property $port direction] == "input" ? "-from" : "-to" }]
  foreach delay {max min} {
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
      if { [meets_sram $path] } {
        puts $record "sram_path $name $delay"
        incr through
      }
    }
  }
}
set period_sram 0
foreach path [find_timing_paths -path_delay max -group_path_count 1 -from [all_registers] -to [all_registers]] {
  set period_sram [expr { $period_sram || [meets_sram $path] }]
}
puts $record "period_sram $period_sram"
close $record
puts "port paths that meet an SRAM: $through; worst register path meets an SRAM: [lindex {no yes} $period_sram]"

set srams [get_cells -filter "ref_name == $::env(HANDOFF_SRAM_MASTER)" *]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
foreach {label side objects} [list from -from $srams to -to $sram_inputs] {
  foreach path [find_timing_paths $side $objects -path_delay max -group_path_count 1] {
    puts [format "worst setup slack on paths %s an SRAM (estimate): %.1f ps" $label [get_property $path slack]]
  }
}

# VERDICT
foreach miss $misses {
  puts "miss: $miss"
}
if { $misses == {} } {
  puts PASS
} else {
  puts FAIL
  exit 1
}
