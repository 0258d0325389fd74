Floorplan check on a bad database
=================================

``scripts/check_floorplan.py`` holds the placed database and the flow's
settings to the floorplan and scan targets. To see it fail, a copy of the
placed database of run place-c was changed by a throw-away script: the even
bank of lane 0 was turned to R90 and the first stage of the synchronizer of
``probe[3]`` was moved 600 um east. The check then exited 1 with 340
failures (log of that run, excerpt)::

   FAIL macro u_core.u_lane0.u_hist.u_state_even.u_macro in R90, only R0 and MX keep the supply pins upright
   FAIL macro u_core.u_lane0.u_hist.u_state_even.u_macro is not fixed
   FAIL u_core.g_probe\[3\].u_probe_sync.stage1_reg lies 639 um from pad u_pad_probe_3, the limit is 150 um
   FAIL macro u_core.u_lane0.u_hist.u_state_even.u_macro with its halo leaves the core
   FAIL macro u_core.u_lane0.u_hist.u_state_even.u_macro or its halo lies in the edge rows
   FAIL cell _37497_ inside the halo of u_core.u_lane0.u_hist.u_state_even.u_macro

On the unchanged database it prints ``check_floorplan: pass`` and exits 0.
The check does not yet test that no pad wire crosses a macro, because nothing
is routed at this stage.

Macro crossings
---------------

The check also counts signal nets whose pins lie on both sides of a macro
row within its width, so that the wire must go round the row's end (more than
50 um beyond the net's own box). Nets with a pin in the edge rows behind the
band macros are counted apart: the plan routes the north and south pads'
nets through the gaps between the band macros. The limit is 110 other nets,
the count of run route-w (104) with a small margin. On the placed database of
route-n, whose registers at the SRAMs were still placed freely, the check
fails on that count alone::

   macro crossings: 40 nets of the band-edge rows through the band gaps; 178 other signal nets go round a macro's end, 110 allowed
   FAIL 178 signal nets have pins on both sides of a macro, 110 allowed
   check_floorplan: 1 failures
