source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN AND CONSTRAINTS
# The routed database is timed with the functional SDC read afresh, scan controls held at 0 as in sign-off's
# functional mode (the flow's own copy leaves them free for its hold repair), and with 5% on-chip variation.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(R161_ECO_START).odb
set ::env(SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(BPU_SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set edits [open $::env(R161_ECO_EDITS) w]
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed wires, as the stage reports take them.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

proc worst_slacks { label } {
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  puts [format "%s: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $label $setup $hold]
  return [list $setup $hold]
}

# SETUP BY THRESHOLD SWAPS
# The late paths are commit port inputs into u_commit's stage registers, whose hold buffers sit after the
# enable mux. Only swaps to a faster flavour of the same footprint are allowed: no cell moves, every pin keeps
# its shape, so the routed wires stay as they are. The margin covers the gap between this extraction and
# sign-off's.
set setup_margin 5.0
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
lassign [worst_slacks before] setup_before hold_before

repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves -skip_last_gasp \
  -skip_placing_again -setup_margin $setup_margin

set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    error "timing ECO: new instance $name"
  }
  set master [[$inst getMaster] getName]
  if { $master != [dict get $masters $name] } {
    puts $edits "swap $name [dict get $masters $name] $master"
    incr swaps
  }
}
if { [llength [$block getInsts]] != [dict size $masters] } {
  error "timing ECO: the instance count changed"
}
puts $edits "swapped cells: $swaps"

lassign [worst_slacks after] setup_after hold_after
puts $edits [format "setup %.1f to %.1f ps, hold %.1f to %.1f ps" $setup_before $setup_after $hold_before \
  $hold_after]
close $edits
if { $setup_after < 0 || $hold_after < 0 } {
  error "timing ECO: slack still under zero"
}

report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(R161_ECO_START).sdc $::env(RESULTS_DIR)/6_1_fill.sdc
