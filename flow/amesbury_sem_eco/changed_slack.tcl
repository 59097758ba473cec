# Slack of the registers that the ECO changes

proc eco_slack {when} {
  set worst {}
  foreach register $::eco_changed_registers {
    set pin [get_pins "[string map {\\ {}} $register]/D"]
    foreach {scene kind} {slow max fast min} {
      set slack [get_property [find_timing_paths -to $pin -path_delay $kind -scenes $scene] slack]
      puts "eco: $when $register $scene $kind slack [format %.1f $slack] ps"
      if {![dict exists $worst $scene] || $slack < [dict get $worst $scene]} {
        dict set worst $scene $slack
      }
    }
  }
  puts "eco: $when worst slack of the changed registers: setup [format %.1f [dict get $worst slow]] ps at SS,\
    hold [format %.1f [dict get $worst fast]] ps at FF"
  return $worst
}
