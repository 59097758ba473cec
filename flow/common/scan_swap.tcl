# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace DFFHQNx<n> by SDFHx<n> of the same threshold and name
# SDFH has only QN, like DFFHQN, so the function is unchanged and the chains invert. The cells differ in
# their pins, so each flop is made anew rather than swapped.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"} {
      lappend refused "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Refuse flops that have no scan twin
foreach cell $refused {
  if {![string match "*ICG*" $cell]} {
    error "scan_swap: flop without a scan twin: $cell"
  }
}
puts "scan_swap: $swapped flops now scan flops on [$scan_enable getName]"
