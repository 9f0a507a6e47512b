# a port slack in ps with two decimals, or - where the port has none, as both tables of the
# top views' check write it
proc slack_figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return -
  }
  format %.2f $value
}
