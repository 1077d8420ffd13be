proc corner_slack {corner side} {
  set worst 0.0
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  return [list $worst $total $count]
}

# Timing at each corner, cell area and the shares of hold buffers and SLVT
# cells, in one line for the run table.
proc report_figures {stage} {
  set line "figures: stage=$stage"
  foreach corner {slow fast} {
    foreach side {max min} label {setup hold} {
      lassign [corner_slack $corner $side] worst total count
      append line [format " %s_wns_%s=%.1f %s_tns_%s=%.1f %s_failing_%s=%d" \
        $label $corner $worst $label $corner $total $label $corner $count]
    }
  }

  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  set fast_cells 0
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr fast_cells
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  append line [format " cells=%d cell_area=%.1f hold_buffers=%d hold_area=%.1f hold_share_pct=%.2f slvt_share_pct=%.2f" \
    $cells $cell_area $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] [expr {100.0 * $fast_cells / $cells}]]
  puts $line
}

# The extracted wires reach the timer through a SPEF file, which also stays
# beside the stage's database.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
