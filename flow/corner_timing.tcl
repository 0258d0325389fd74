# Timing of one mode at one corner, read as sign-off reads it: that corner's views alone,
# the stage's extracted parasitics, the mode's own constraints and propagated clocks.
# TIMING_STAGE names the database and its SPEF, TIMING_CORNER slow, typ or fast, TIMING_MODE
# func, shift or memtest. One mode and one corner a session, as in sign-off.
set_thread_count $::env(THREADS)
set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/$stage.odb
read_spef $::env(FLOW_DIR)/${stage}_$corner.spef
set ::clock_tree_built 1

set reports $::env(FLOW_DIR)/reports
set mode $::env(TIMING_MODE)
set name ${stage}_${mode}_${corner}
set summary [open $reports/${name}_timing.txt w]
read_sdc constraints/niihau_cdr_$mode.sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

foreach {check delay} {setup max hold min} {
  set failing [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set wns 0.0
  set tns 0.0
  foreach path $failing {
    set slack [get_property $path slack]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
  }
  puts $summary [format "%-8s %-5s %-5s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
    $mode $corner $check $wns $tns [llength $failing]]
}
close $summary

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/${name}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_electrical.txt
puts [exec cat $reports/${name}_timing.txt]
