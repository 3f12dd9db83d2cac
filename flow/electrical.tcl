# slew and capacitance limits that the loaded parasitics break, over both corners
proc electrical_violations {} {
  set text [captured {report_check_types -max_slew -max_capacitance -violators}]
  return [regexp -all {\(VIOLATED\)} $text]
}
