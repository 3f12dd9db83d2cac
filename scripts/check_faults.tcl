# Shared by the layout checks that list every fault before they fail: fail notes one and goes
# on, stop ends the check at once; both name the check by the caller's $name.
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "  FAIL $message"
}

proc stop {message} {
  global name
  puts "$name: FAIL: $message"
  exit 1
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
