# Worst paths of one routed level by class

source [file join [file dirname [info script]] grade_paths.tcl]

# Read the settings
foreach name {GRADE_LEVEL GRADE_MODE GRADE_LEFS GRADE_DEF GRADE_KIT GRADE_CORNER GRADE_MACROS GRADE_SPEF GRADE_SDC GRADE_SIDE GRADE_COUNT GRADE_CLASSES GRADE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    grade_stop "$name is not set"
  }
}
set level $::env(GRADE_LEVEL)
set mode $::env(GRADE_MODE)
set side $::env(GRADE_SIDE)
set out $::env(GRADE_OUT)
set views [expr {[info exists ::env(GRADE_VIEWS)] ? $::env(GRADE_VIEWS) : ""}]
foreach file [concat $::env(GRADE_LEFS) $::env(GRADE_DEF) $::env(GRADE_SPEF) $::env(GRADE_SDC) $::env(GRADE_CLASSES) $views] {
  if {![file readable $file]} {
    grade_stop "missing input $file"
  }
}
file mkdir $out

# Read the corner's cell libraries, the memories' typical views and the partitions' views
set library_dir $::env(GRADE_KIT)/lib/NLDM
set tag $::env(GRADE_CORNER)
set files {}
foreach threshold {L R SL} {
  lappend files $library_dir/asap7sc7p5t_SEQ_${threshold}VT_${tag}_nldm_220123.lib \
    $library_dir/asap7sc7p5t_INVBUF_${threshold}VT_${tag}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    lappend files $library_dir/asap7sc7p5t_${group}_${threshold}VT_${tag}_nldm_211120.lib.gz
  }
}
foreach memory $::env(GRADE_MACROS) {
  lappend files $library_dir/$memory.lib
}
foreach file [concat $files $views] {
  if {![file readable $file]} {
    grade_stop "missing library $file"
  }
  read_liberty $file
}

# Read the layout
foreach lef $::env(GRADE_LEFS) {
  read_lef $lef
}
read_def $::env(GRADE_DEF)

# Read parasitics around the constraints, as sign-off does, so the constraints' loads are timed with them
read_spef $::env(GRADE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GRADE_SPEF)
set period [get_property [get_clocks clk_core] period]
grade_say "$level $mode $tag [file tail $::env(GRADE_SDC)]: clk_core [format %.0f $period] ps, worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps"

# Write the summary, the worst endpoints and the worst path of each class
grade_write_summary $out/summary.txt
grade_write_worst $out $side $::env(GRADE_COUNT)
set classes [grade_classes $::env(GRADE_CLASSES) $level $mode ""]
set count [grade_write_classes $out $classes $side]
grade_say "$count classes written to $out"

# Write the nets' routed lengths and the top's clock trees
set count [grade_write_lengths $out/lengths.tsv]
if {!$count} {
  grade_stop "no routed net in $::env(GRADE_DEF)"
}
grade_say "$count net lengths written"
if {$level eq "top"} {
  foreach clock {clk_core clk_apb} {
    lassign [grade_write_clock_tree $out/tree_$clock.tsv $clock] cells sinks
    if {!$sinks} {
      grade_stop "no sink found on $clock"
    }
    grade_say "$clock: $cells tree cells, $sinks sinks"
  }
}
grade_say "done"
