# Endpoint classes of a timed level, for the setup class check and the
# hand-off timing reports

# endpoint_classes MACRO_CELLS gives {key title pins kind} for each class.
# Macros are the instances of the SRAM and block views. Clock gate enables
# and the flops' asynchronous resets get rows of their own.
proc endpoint_classes {macro_cells} {
  set macros {}
  foreach name $macro_cells {
    set macros [concat $macros [get_cells -quiet -hierarchical -filter "ref_name == $name" *]]
  }
  set macro_set [dict create]
  foreach cell $macros {
    dict set macro_set [get_full_name $cell] 1
  }
  set gate_cells [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *]
  set flop_pins [standard_cell_pins [all_registers -edge_triggered -data_pins] $macro_set]
  return [list \
    flop "flop data pins" $flop_pins data \
    latch "latch data pins" [standard_cell_pins [all_registers -level_sensitive -data_pins] $macro_set] data \
    macro "macro input pins" [get_pins -quiet -of_objects $macros -filter "direction == input"] data \
    output "output ports" [all_outputs] data \
    clock_gate "clock gate enables" [get_pins -quiet -of_objects $gate_cells -filter "direction == input && is_clock == 0"] data \
    reset "flop resets" $flop_pins async]
}

proc standard_cell_pins {pins macro_set} {
  lmap pin $pins {
    if {[dict exists $macro_set [get_full_name [$pin instance]]]} continue
    set pin
  }
}

# worst_path PINS DELAY KIND is the worst data check path ending at PINS,
# or with KIND async the worst recovery or removal path, or empty
proc worst_path {pins delay kind} {
  if {[llength $pins] == 0} {
    return {}
  }
  foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    if {([$path check_role] in {recovery removal}) == ($kind eq "async")} {
      return $path
    }
  }
  return {}
}
