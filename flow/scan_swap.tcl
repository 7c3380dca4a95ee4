# Scan flip-flops

source [file join [file dirname [info script]] setup.tcl]

# Swap
#
# Every flip-flop becomes its scan twin under the same name, with the same
# connections and place. The twin's enable goes to scan_en now;
# its scan input is stitched after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    error "[$inst getName]: no scan twin $twin in the views"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set placed [$inst isPlaced]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  if {$placed} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  [$scan findITerm SCE] connect $scan_enable
  dict incr swapped $twin
}

set total 0
dict for {twin count} $swapped {
  puts [format "%-28s %6d" $twin $count]
  incr total $count
}
puts "scan flip-flops: $total"

save_stage 4_scan_swap
