# BIU timing at placement, slow corner

source [file dirname [info script]]/load.tcl
set checked [expr {[info exists ::env(BIU_CHECK_ODB)] ? $::env(BIU_CHECK_ODB) : "7_detail_place.odb"}]
load_stage $checked ss
estimate_parasitics -placement

puts "Setup at SS on $checked, ideal clocks, placement parasitics"
report_wns
report_tns
puts "Hold, ideal clocks:"
report_worst_slack -min
foreach clock {core_clk fab_clk} {
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [sta::time_sta_ui [$path slack]]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  puts [format "%s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $clock $worst $total $failing]
}

puts "\nWorst endpoints"
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end

puts "\nWorst paths"
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1

puts "\nSlew, capacitance and fanout"
report_check_types -max_slew -max_capacitance -max_fanout -violators
