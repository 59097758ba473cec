# Worst early path at each register endpoint

# Write one row an endpoint: its pin (partition copies under their instance), the start of its worst early
# path, and the path's hold slack
proc write_endpoint_slack {file prefixes} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set out [open $file w]
  puts $out "endpoint,start,slack_ps"
  set count 0
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if {[llength $prefixes] && [lindex [split $end /] 0] ni $prefixes} {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    puts $out "$end,$start,[format %.2f [get_property $path slack]]"
    incr count
  }
  close $out
  return $count
}
