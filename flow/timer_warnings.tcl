# Warnings of the timer while netlists, parasitics or constraints are read mean a port,
# net, instance or object that did not match, which leaves part of the design untimed.
proc timer_warnings {log} {
  regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log
}

proc fail_on_warnings {log what} {
  set warnings [timer_warnings $log]
  if {[llength $warnings] > 0} {
    error "$what gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}
