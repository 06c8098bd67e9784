# CHECK VERDICTS
# Callers print one line for each item and end on the counts.
set passed 0
set failed 0

proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}
