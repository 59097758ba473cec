# Top power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and M5 columns, M8 and M9 mesh over the whole block
# M7 stays for signals outside the partitions; the mesh reaches M5 through stacked vias. Each VSS column
# stands halfway between two VDD columns: side by side, the two columns' stacks down to the rails took a
# third of the M4 tracks of the routing cell that held them, and the capture bus overflowed there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3 -starts_with GROUND
# M8 stays at the layer's maximum width of 2 um, offset so that no strap crosses a partition's halo edge, where
# the M7 strap vias would stand against the stacks of the M5 columns. M9 is at most 2 um wide too (the deck's
# M9.W.5, which the 4.5 um straps of R05 broke): 1.8 um straps with one of each rail every 6.25 um put two or
# three of each rail under every 16 um bump.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.2
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 4.0
# Add M5 columns at the ends of the channel rows beside the partitions
# The core columns stop at each partition's halo, so a channel row can end 4 to 5 um from the nearest column of
# a rail, twice the distance found elsewhere, and its thin rails then drop most under the strong clock buffers
# placed there: 2.0% on VDD at the east channel's top in run R23. A column of a rail goes in 0.5 um inside a
# row end that lies over half a pitch from one, at least 1 um from the other columns, so that no two via stacks
# stand side by side. The columns stop at the top of the partition row (flow/amesbury_sem/post_pdn.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set row_ends [list [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box xMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctx_engine"} {
    set box [$inst getBBox]
    lappend row_ends [expr {[$box xMin] / double($dbu) - $::env(MACRO_ROWS_HALO_X)}] \
      [expr {[$box xMax] / double($dbu) + $::env(MACRO_ROWS_HALO_X)}]
  }
}
set ::channel_columns {}
foreach {left right} [lsort -real $row_ends] {
  set columns {VSS {} VDD {}}
  foreach net {VSS VDD} first {0.3 3.0} {
    for {set x [expr {$first + ceil(($left - 0.5 - $first) / 5.4) * 5.4}]} {$x <= $right + 0.5} {set x [expr {$x + 5.4}]} {
      dict lappend columns $net $x
    }
  }
  set taken [concat {*}[dict values $columns]]
  foreach net {VSS VDD} {
    foreach end [list $left $right] inward {0.5 -0.5} {
      set nearest 99.0
      foreach x [dict get $columns $net] {
        if {$x >= $left && $x <= $right} {
          set nearest [expr {min($nearest, abs($x - $end))}]
        }
      }
      if {$nearest <= 2.7} {
        continue
      }
      set x [expr {$end + $inward}]
      foreach step {1 2 3 4} {
        set clear 1
        foreach other $taken {
          if {abs($other - $x) < 1.0} {
            set clear 0
          }
        }
        if {$clear} {
          break
        }
        set x [expr {$x + $inward}]
      }
      lappend taken $x
      lappend ::channel_columns $x
      add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset [format %.3f [expr {$x - [$core_box xMin] / double($dbu)}]] \
        -nets $net -number_of_straps 1
      puts "pdn: channel column of $net at [format %.3f $x] um, row end [format %.3f $end] um"
    }
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from the M5 columns to M8 take two rows of cuts. With a whole M8 strap's 25 the M6 landing stood
# 1.93 um tall, over the deck's 0.64 um (M6.W.2), and the V6 and V7 arrays did not line up (V7.M7.EN.1). With
# six rows each stack's 0.44 um landing blocked about seven of a routing cell's nine M6 tracks, at every M8
# strap across the die. Over the lookup ways, where M6 is the only free horizontal layer, those cells kept one
# or two tracks, and 23 of the top's 57 overflowed tracks lay there (run R17). The 0.13 um landing of two rows
# blocks about three.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: M7 straps over them join their M6 supply pins to the M8 mesh
# M6 pins and M8 straps run the same way and meet only by chance, so the M7 straps cross both. The V6 arrays
# take a pitch of 0.34 by 0.08 um, since the default pitch breaks the via spacing rule. M7 is capped at 0.544 um
# wide, so the straps come dense instead. The drop analysis draws a partition's current at its centre column: the
# offset puts a VDD and a VSS strap either side of it, 0.544 um off.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ctx_engine -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 2.21
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# Memories: their M4 rails meet the M5 columns that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
