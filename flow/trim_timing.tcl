source flow/corner_load.tcl

# worst slacks as the sign-off times them
# A hold slack under ECO_HOLD_MARGIN at either corner stops the build, since the trim moves lane clocks that
# the last repair did not see.
set hold [sta::worst_slack -min]
set line [format "%-10s wns %7.3f tns %9.3f hold_wns %7.3f" ${mode}_$corner [sta::worst_slack -max] [sta::total_negative_slack -max] $hold]
puts $line
set out [open $::env(TIMING_OUT) w]
puts $out $line
close $out
if {$hold < $::env(ECO_HOLD_MARGIN)} {
  puts "FAIL hold slack $hold ns in $mode at $corner is under the margin of $::env(ECO_HOLD_MARGIN) ns"
  exit 1
}
