# The pin access blockages taken off the routed tree drivers

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] ne "met1"} continue
  odb::dbObstruction_destroy $obstruction
  incr removed
}
puts "pin access: $removed met1 blockages removed"

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
