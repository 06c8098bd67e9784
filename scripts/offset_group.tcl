# SCHEDULED SINKS
# A register whose clock comes from a buffer of the scheduled-offset step (named
# clk_offset_GROUP_STAGE_INDEX) belongs to that group; any other gives an empty name.
proc offset_group {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1 && [regexp {^clk_offset_(.+)_[0-9]+_[0-9]+$} \
      [get_full_name [get_cells -of_objects $drivers]] -> group]} {
    return $group
  }
  return ""
}
