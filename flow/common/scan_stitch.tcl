# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through buffers and gates to its port
proc scan_clock_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Net on a pin, made if missing
proc scan_net_of {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Group scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_of [$inst findITerm CLK]]
  set location [$inst getLocation]
  dict lappend flops $clock [list [lindex $location 0] [lindex $location 1] $inst]
}
dict for {clock members} $flops {
  puts "scan_stitch: [llength $members] flops on clock '$clock'"
}

# Stitch each clock's flops into its chains
# Flops are taken in a serpentine over strips 10 um high and cut into chains of equal length, so each chain
# stays compact. A chain that would end on a synchronizer's first stage ends on the flop before it instead.
set strip [expr {10 * $dbu}]
set first_stage {\.stage1_reg|\.stage_reg\[0\]}
foreach plan $::env(SCAN_CHAINS) {
  lassign [split $plan :] clock first_bit chains
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flops on clock $clock"
  }
  set ordered {}
  foreach member [dict get $flops $clock] {
    lassign $member x y inst
    set row [expr {int($y / $strip)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
  set count [llength $ordered]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [expr {$first_bit + $chain}]
    set begin [expr {$chain * $count / $chains}]
    set end [expr {($chain + 1) * $count / $chains - 1}]
    set members [lmap entry [lrange $ordered $begin $end] { lindex $entry 2 }]
    if {[regexp $first_stage [string map {\\ ""} [[lindex $members end] getName]]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    # Connect scan input port to the first flop
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $net
    }
    [[lindex $members 0] findITerm SI] connect $net

    # Chain each flop's output to the next one's scan input
    for {set index 1} {$index < [llength $members]} {incr index} {
      set previous [lindex $members [expr {$index - 1}]]
      [[lindex $members $index] findITerm SI] connect [scan_net_of $block [$previous findITerm QN]]
    }

    # Move the scan output port from its tie cell to the last flop
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match "TIE*" [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect [scan_net_of $block [[lindex $members end] findITerm QN]]
    puts "scan_stitch: chain $bit on $clock, [llength $members] flops, ends at [[lindex $members end] getName]"
  }
}
