# Worst slack and total negative slack by corner, in ps

proc report_slacks {label} {
  set line [format "slack: %s setup SS %.1f (tns %.1f), hold SS %.1f, hold FF %.1f" $label \
    [sta::worst_slack -corner SS -max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::worst_slack -corner SS -min] [sta::worst_slack -corner FF -min]]
  puts $line
  return $line
}
