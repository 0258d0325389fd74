# Every mode at the slow and the fast corner in one session, as OpenSTA scenes: each scene
# pairs one mode's constraints with one corner's views and parasitics, and is timed as
# sign-off times that mode and corner alone. SCENE_SPEF names the parasitics (slow and fast
# files), read once each; cells and nets that the session changes are estimated from their
# placement with the platform's wire values at each corner.
set_thread_count $::env(THREADS)
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
set ::scene_modes {func shift memtest}
set ::scene_corners {slow fast}

proc read_scenes {stage spef} {
  read_db $::env(FLOW_DIR)/$stage.odb
  set ::clock_tree_built 1
  foreach mode $::scene_modes {
    set_mode $mode
    read_sdc -mode $mode constraints/niihau_cdr_$mode.sdc
    source flow/forwarded_hold.tcl
    foreach clock [all_clocks] {
      if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  foreach corner $::scene_corners {
    read_spef -name $corner [string map [list CORNER $corner] $spef]
  }
  foreach mode $::scene_modes {
    foreach corner $::scene_corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIBS) -spef $corner
    }
  }
  set_mode func

  # the platform's wire values in each scene, capacitance scaled as sign-off reads it
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach {corner scale} $::env(RC_CAP_SCALE) {
    if {$corner ni $::scene_corners} {
      continue
    }
    foreach mode $::scene_modes {
      foreach line $lines {
        if {![regexp {^set_(layer|wire)_rc } $line]} {
          continue
        }
        if {[regexp {^(.*-capacitance )(\S+)(.*)$} $line -> head value tail]} {
          set line "$head[expr {$value * $scale}]$tail"
        }
        eval "$line -corner ${mode}_$corner"
      }
    }
  }
}

# worst slack and failing endpoints of each check in each scene
proc report_scenes {tag} {
  set summary [open $::env(FLOW_DIR)/reports/${tag}_scenes.txt w]
  foreach mode $::scene_modes {
    foreach corner $::scene_corners {
      foreach {check delay} {setup max hold min} {
        set failing [find_timing_paths -scenes ${mode}_$corner -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0.0]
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
    }
  }
  close $summary
  puts [exec cat $::env(FLOW_DIR)/reports/${tag}_scenes.txt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_DIR)/reports/${tag}_electrical.txt
}
