# Each supply net of the power grid database is one connected grid: check_power_grid stops with an error
# on a strap, via or macro pin that the grid does not reach. Run one net a session, as CHECK_NET names it.
source $::env(FLOW_BUILD)/objects/vars.tcl

if {[catch {read_db $::env(CHECK_ODB)} message]} {
  puts "FAIL  read: $message"
  exit 1
}
set net $::env(CHECK_NET)
if {[[ord::get_db_block] findNet $net] eq "NULL"} {
  puts "FAIL  grid $net: no such net"
  exit 1
}
if {[catch {check_power_grid -net $net} message]} {
  puts "FAIL  grid $net: $message"
  exit 1
}
puts "PASS  grid $net: connected"
