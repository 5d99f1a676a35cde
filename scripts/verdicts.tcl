set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

# finish NAME: the closing verdict line, and exit 1 after any failure
proc finish {name} {
  global failures
  if {$failures > 0} {
    puts "$name FAILED: $failures"
    exit 1
  }
  puts "$name PASSED"
}
