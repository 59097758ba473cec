# Shared steps of a change to a routed database: extraction, and unrouting what the change touched

namespace eval ::route_eco {}

# Extract the routed wires into a SPEF file and annotate each corner with them
proc ::route_eco::extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# Each cell's place, to find the ones that a change adds or legalizing moves
proc ::route_eco::places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# Destroy the wires of the named nets and of every net on a new or moved cell, so that incremental
# global routing and the detailed router join them again; returns the count of nets and of wires destroyed
proc ::route_eco::unroute {places net_names} {
  set block [ord::get_db_block]
  set touched {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set unrouted 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  return [list [dict size $touched] $unrouted]
}
