# HAND-OFF VIEWS OF ONE CORNER
# Each corner is written in a session of its own: with several corners loaded,
# a model takes the slow corner's clock-to-output at the fast one too.
set part $::env(VIEW_PART)
read_db $::env(LAYOUT_ODB)

if { $part == "abstract" } {
  write_abstract_lef $::env(VIEW_LEF)
  exit
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set SIGNOFF_ROLE $part
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, so the corners' parasitics are alike.
extract_parasitics -ext_model_file $::env(VIEW_RCX)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name bpu_$::env(VIEW_CORNER) -cell_name bpu $::env(VIEW_LIB)
