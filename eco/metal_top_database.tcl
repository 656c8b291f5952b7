# ============================================================================
# metal_top_database.tcl : revised top read from the base DEF
# ============================================================================
# Settings come from the environment (METAL_*). The base top's DEF is read
# with the revised partition's abstract in place of the base's.

foreach name {METAL_LEFS METAL_DEF METAL_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR metal_top_database: $name is not set"
    exit 1
  }
}

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)

# Every partition must take the revised abstract.
set block [ord::get_db_block]
set partitions 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "dfe_partition"} {
    incr partitions
  }
}
if {$partitions != 4} {
  puts "ERROR metal_top_database: $partitions instances of dfe_partition, expected 4"
  exit 1
}

write_db $::env(METAL_DB)
puts "metal_top_database: [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
  $partitions partitions, written to [file tail $::env(METAL_DB)]"
