# Release 1.3: the edits of em/net_fix.py on release 1.2's database
#
# Each touched net's wire is written again from the plan, item by item, so
# that every other net, cell and view of the database stays as it was.

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set in [open $::env(FIX_PLAN) r]
set lines [split [string trim [read $in]] \n]
close $in

# Wire style of a path: the net's own rule, the layer's default (TAPER) or
# the named rule
proc layer_rule {net layer style rule_name} {
  set tech [ord::get_db_tech]
  switch $style {
    net {
      set rule [$net getNonDefaultRule]
      if {$rule eq "NULL"} {
        return NULL
      }
      return [$rule getLayerRule $layer]
    }
    taper {
      return NULL
    }
    rule {
      return [[[ord::get_db_block] findNonDefaultRule $rule_name] getLayerRule $layer]
    }
  }
  error "unknown wire style $style"
}

proc start_path {encoder net layer_name style rule_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set rule [layer_rule $net $layer $style $rule_name]
  if {$rule eq "NULL"} {
    $encoder newPath $layer ROUTED
  } else {
    $encoder newPath $layer ROUTED $rule
  }
}

set vias 0
set nets 0
set encoder [odb::new_dbWireEncoder]
foreach line $lines {
  set words [split $line]
  switch [lindex $words 0] {
    define_via {
      lassign [lrange $words 1 end] name rule_name cut_x cut_y space_x space_y \
        bottom cut top bottom_x bottom_y top_x top_y rows columns origin_x origin_y
      # A generated via's name gives all its parameters, so one that an
      # earlier edit of the same database defined is used as it is
      if {[$block findVia $name] ne "NULL"} continue
      set via [odb::dbVia_create $block $name]
      set params [odb::new_dbViaParams]
      $params setXCutSize $cut_x
      $params setYCutSize $cut_y
      $params setXCutSpacing $space_x
      $params setYCutSpacing $space_y
      $params setBottomLayer [$tech findLayer $bottom]
      $params setCutLayer [$tech findLayer $cut]
      $params setTopLayer [$tech findLayer $top]
      $params setXBottomEnclosure $bottom_x
      $params setYBottomEnclosure $bottom_y
      $params setXTopEnclosure $top_x
      $params setYTopEnclosure $top_y
      $params setNumCutRows $rows
      $params setNumCutCols $columns
      $params setXOrigin $origin_x
      $params setYOrigin $origin_y
      $via setViaParams $params
      $via setViaGenerateRule [$tech findViaGenerateRule $rule_name]
      incr vias
    }
    define_rule {
      lassign [lrange $words 1 end] name layer_name width spacing
      set rule [$block findNonDefaultRule $name]
      if {$rule eq "NULL"} {
        set rule [odb::dbTechNonDefaultRule_create $block $name]
      }
      set layer_rule [odb::dbTechLayerRule_create $rule [$tech findLayer $layer_name]]
      $layer_rule setWidth $width
      $layer_rule setSpacing $spacing
    }
    net {
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} {
        error "no net [lindex $words 1]"
      }
      odb::dbWire_destroy [$net getWire]
      $encoder begin [odb::dbWire_create $net]
      incr nets
    }
    wire {
      lassign [lrange $words 1 end] layer style rule_name x0 y0 x1 y1
      start_path $encoder $net $layer $style $rule_name
      $encoder addPoint $x0 $y0
      $encoder addPoint $x1 $y1
    }
    via {
      lassign [lrange $words 1 end] layer style rule_name x y name
      start_path $encoder $net $layer $style $rule_name
      $encoder addPoint $x $y
      set via [$block findVia $name]
      if {$via ne "NULL"} {
        $encoder addVia $via
      } else {
        set tech_via [$tech findVia $name]
        if {$tech_via eq "NULL"} {
          error "no via $name"
        }
        $encoder addTechVia $tech_via
      }
    }
    patch {
      lassign [lrange $words 1 end] layer style rule_name x y dx0 dy0 dx1 dy1
      start_path $encoder $net $layer $style $rule_name
      $encoder addPoint $x $y
      $encoder addRect $dx0 $dy0 $dx1 $dy1
    }
    end {
      $encoder end
    }
    default {
      error "unread plan line: $line"
    }
  }
}
puts "EM: $vias vias defined, $nets nets written again"

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
