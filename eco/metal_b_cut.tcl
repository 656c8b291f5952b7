# ============================================================================
# metal_b_cut.tcl : new register cut into an input port
# ============================================================================
# Settings come from the environment (CUT_*). The comparison with the base
# pairs registers by name, and the reference's new register has no partner
# there. Its output becomes the input port CUT_PORT in the reference, and
# the base gets the same port unconnected, so that every register pairs
# and each one whose next state reads the new register differs.

foreach name {CUT_DB CUT_OUT CUT_PORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR metal_b_cut: $name is not set"
    exit 1
  }
}

read_db $::env(CUT_DB)
set block [ord::get_db_block]

set net [odb::dbNet_create $block $::env(CUT_PORT)]
$net setSigType SIGNAL
set port [odb::dbBTerm_create $net $::env(CUT_PORT)]
$port setIoType INPUT

if {[info exists ::env(CUT_REGISTER)] && $::env(CUT_REGISTER) ne ""} {
  set register [$block findInst $::env(CUT_REGISTER)]
  if {$register eq "NULL"} {
    puts "FAIL  cut $::env(CUT_REGISTER) is not in $::env(CUT_DB)"
    exit 1
  }
  set output [[$register findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $register} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $register
  puts "cut: $::env(CUT_REGISTER) removed, its loads read port $::env(CUT_PORT)"
} else {
  puts "cut: port $::env(CUT_PORT) added unconnected"
}
write_db $::env(CUT_OUT)
