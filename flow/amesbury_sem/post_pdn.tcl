# Top power grid after generation

# End the channel columns at the top of the partition row
# They feed the channel rows alone. Above the row they would stand beside the core columns and take M4 and M6
# tracks from the capture corridor and the request band with their via stacks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctx_engine"} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
set limit [expr {$row_top + round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set ended 0
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set hit 0
      foreach x $::channel_columns {
        if {abs($middle - round($x * $dbu)) <= 60} {
          set hit 1
        }
      }
      if {!$hit} {
        continue
      }
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M1 M2 M5 M8 M9}} {
        if {[$box yMin] >= $limit} {
          odb::dbSBox_destroy $box
          incr removed
        }
      } elseif {[[$box getTechLayer] getName] eq "M5" && [$box yMax] > $limit} {
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        set corner [list [$box xMin] [$box yMin] [$box xMax]]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer {*}$corner $limit $shape
        incr ended
      }
    }
  }
}
if {$ended != [llength $::channel_columns]} {
  error "post_pdn: ended $ended of [llength $::channel_columns] channel columns"
}
puts "post_pdn: $ended channel columns end at [format %.3f [expr {$limit / double($dbu)}]] um, $removed vias and landings above removed"
