set_thread_count $::env(THREADS)

# timing views, slow corner first
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# the platform's wire estimates at each corner, capacitance scaled as sign-off reads it
proc set_corner_rc {corners} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach {corner scale} $::env(RC_CAP_SCALE) {
    if {$corner ni $corners} {
      continue
    }
    foreach line $lines {
      if {![regexp {^set_(layer|wire)_rc } $line]} {
        continue
      }
      if {[regexp {^(.*-capacitance )(\S+)(.*)$} $line -> head value tail]} {
        set line "$head[expr {$value * $scale}]$tail"
      }
      eval "$line -corner $corner"
    }
  }
}

proc read_stage {name} {
  read_db $::env(FLOW_DIR)/$name.odb
  set_corner_rc {slow fast}
}
