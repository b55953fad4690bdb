# HAND-OFF VIEWS OF ONE CORNER
# Each corner is written in a session of its own: with several corners loaded,
# a model takes the slow corner's clock-to-output at the fast one too.
set part $::env(VIEW_PART)
read_db $::env(LAYOUT_ODB)

# LEF ABSTRACT
# Every layer in use is blocked over the whole die, since the block leaves no
# room for the chip's wires. M9 is then opened again over the supply pins, so
# that the chip grid can land on them.
if { $part == "abstract" } {
  set lef $::env(VIEW_LEF)
  write_abstract_lef -bloat_occupied_layers $lef

  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]
  set open_m9 [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] == "M9" } {
          set pin [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set open_m9 [odb::subtractSet $open_m9 $pin]
        }
      }
    }
  }
  set m9_rects {}
  foreach rect [odb::getRectangles $open_m9] {
    set corners [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { expr { $value / $dbu } }]
    lappend m9_rects "     RECT  [join $corners { }] ;"
  }

  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obs 0
  set skip 0
  set replaced 0
  foreach line $lines {
    set word [string trim $line]
    if { $word == "OBS" } {
      set in_obs 1
    } elseif { $in_obs && $word == "END" } {
      set in_obs 0
      set skip 0
    } elseif { $in_obs && [regexp {^LAYER\s+(\S+)\s*;} $word -> layer] } {
      set skip [expr { $layer == "M9" }]
      if { $skip } {
        lappend kept $line {*}$m9_rects
        set replaced 1
        continue
      }
    }
    if { !$skip } {
      lappend kept $line
    }
  }
  if { !$replaced } {
    error "no M9 obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  exit
}

# TIMING MODEL AND PARASITICS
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
