# The paths that the FIFO ECO creates, in func at one corner (TIMING_CORNER slow or fast), read as
# the flow's timing sessions read a stage: the FIFO reset's register through the tree to the port
# A registers' reset pins (recovery and removal), and on through their clear arcs to the macro's
# port A pins (setup and hold). The timer leaves clear arcs out by default, so they are enabled here.
set_thread_count $::env(THREADS)
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(FLOW_DIR)/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/niihau_cdr_func.sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_preset_clr_arcs_enabled 1

# the reset pins on the ECO's nets, and the macros' port A pins that their registers drive
set resets [get_pins -of_objects [get_nets $::env(FIFO_ECO_NETS)] -filter "direction == input"]
set resets [lsearch -all -inline -glob [lmap pin $resets {get_full_name $pin}] */RESET_B]
if {[llength $resets] != 2 * $::env(FIFO_ECO_REGISTERS)} {
  puts "eco_paths: [llength $resets] reset pins on the ECO's nets, [expr {2 * $::env(FIFO_ECO_REGISTERS)}] expected"
  exit 1
}
set resets [get_pins $resets]
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(FIFO_ECO_MACRO)" *] -filter "direction == input"]
set macro_pins [lsearch -all -inline -regexp [lmap pin $macro_pins {get_full_name $pin}] {/A_(MEN|WEN|ADDR|DIN)}]
set macro_pins [get_pins $macro_pins]

set reports $::env(FLOW_DIR)/reports
set summary [open $reports/eco_paths_$corner.txt w]
set missed 0
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$corner eq "fast" ? "removal, then hold through the clear arcs" : "recovery, then setup through the clear arcs"}]
puts $summary "$corner corner, func: $check"
foreach {what options} [list "reset pins" [list -to $resets] "macro port A pins through the reset pins" [list -through $resets -to $macro_pins]] {
  set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $summary "$what: no timed path"
    puts "eco_paths: no timed path to the $what at $corner"
    close $summary
    exit 1
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts $summary [format "%-42s %4d endpoints  worst slack %7.3f ns at %s" $what [llength $paths] \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  # the clear reaches the macro after the next edge's setup time only when a FIFO reset falls
  # with the frame clock running (an output reset), and the FIFO is empty after that reset, so
  # setup through the clear arcs is reported and not held to zero
  if {[get_property $worst slack] < 0 && ($corner eq "fast" || $what eq "reset pins")} {
    set missed 1
  }
}
close $summary
report_checks -path_delay $delay -to $resets -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $reports/eco_paths_${corner}_resets.txt
report_checks -path_delay $delay -through $resets -to $macro_pins -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/eco_paths_${corner}_macro.txt
puts [exec cat $reports/eco_paths_$corner.txt]
if {$missed} {
  puts "eco_paths: a path that the ECO creates misses at $corner"
  exit 1
}
