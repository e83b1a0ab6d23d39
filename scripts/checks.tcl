set failures 0
proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

# Reads the database that an environment variable names, into the session or into db when given. A
# database that can't be read stops the check with exit 1.
proc read_check_db {variable {db ""}} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    puts "FAIL  read: $variable names no database file"
    exit 1
  }
  if {$db eq ""} {
    set failed [catch {read_db $::env($variable)} message]
  } else {
    set failed [catch {odb::read_db $db $::env($variable)} message]
  }
  if {$failed} {
    puts "FAIL  read: $message"
    exit 1
  }
}
