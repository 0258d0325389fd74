# The global router keeps clock nets above the leaves on CTS_ROUTING_LAYERS and leaf nets on the
# signal layers. Every clock wire is estimated from those upper layers, since the long ones set
# the tree's delay and a leaf's wire is short.
proc set_stage_layers {signal} {
  set_routing_layers -signal $signal -clock $::env(CTS_ROUTING_LAYERS)
  foreach corner {slow fast} {
    set_wire_rc -clock -layers [split $::env(CTS_ROUTING_LAYERS) -] -corner $corner
  }
}
