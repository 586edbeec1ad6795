source flow/corner_load.tcl

# worst setup and hold slack of the endpoints that match a pattern, one corner and mode a session
set ends [get_pins -quiet [lmap pattern $::env(CLASS_PINS) { string cat $pattern }]]
if {![llength $ends]} {
  puts "FAIL no endpoint matches $::env(CLASS_PINS)"
  exit 1
}
foreach delay {max min} {
  set path [lindex [find_timing_paths -to $ends -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "FAIL no $delay path to $::env(CLASS_PINS)"
    exit 1
  }
  puts [format "class %s %s %s %s %.3f %s" $::env(CLASS_NAME) $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
