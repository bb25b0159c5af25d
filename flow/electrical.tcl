# Slew and capacitance limits on the present parasitics. Writes the
# violators to the report and returns their count.
proc electrical_violations {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set count [regexp -all -line {\(VIOLATED\)$} [read $channel]]
  close $channel
  return $count
}
