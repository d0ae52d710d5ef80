# Threshold swaps

# Move the given instances to the SLVT twin of their master, where it exists,
# and return how many moved
proc use_slvt {instances} {
  set moved 0
  foreach inst $instances {
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} continue
    if {[llength [get_lib_cells -quiet */$twin]] == 0} continue
    replace_cell $inst $twin
    incr moved
  }
  return $moved
}

# Return the instances between the registers and the output ports: the
# registers themselves, and the inverters and port buffers behind them
proc output_stage_cells {} {
  get_cells -quiet [get_fanin -to [all_outputs] -only_cells -flat]
}
