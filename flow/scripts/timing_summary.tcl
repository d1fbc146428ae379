# Timing summary by corner

# Print setup and hold slack at every loaded corner, in ps
proc report_corner_timing {title} {
  puts "$title"
  puts [format "  %-6s %12s %12s %12s %12s" corner "setup worst" "setup TNS" "hold worst" "hold TNS"]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set values {}
    foreach min_max {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
      lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
    }
    puts [format "  %-6s %12.1f %12.1f %12.1f %12.1f" $name {*}$values]
  }
}

# Return the worst setup or hold slack over the loaded corners, in ps
proc worst_corner_slack {min_max} {
  set worst 1e30
  foreach name [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $name] $min_max] * 1e12)}]
  }
  return $worst
}
