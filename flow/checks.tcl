# Pass and fail lines of the layout checks

set failures 0

proc check {name faults} {
  if {[llength $faults]} {
    puts "FAIL $name"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    if {[llength $faults] > 10} {
      puts "  and [expr {[llength $faults] - 10}] more"
    }
    incr ::failures
  } else {
    puts "pass $name"
  }
}

# Say what a level does not check, and why, so that nothing is skipped unseen
proc not_checked {name reason} {
  puts "n/a  $name: $reason"
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
