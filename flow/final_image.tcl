source flow/setup.tcl
set block [ord::get_db_block]
set die [$block getDieArea]

# The floorplan view: macros, standard cells and the reserved M7 stripes, which are routing
# obstructions, with every wire and the filler left out, so that the routing hides nothing.
# The viewer draws no cell under a pixel high, so a row (0.27 um) takes more than one.
save_image -resolution [expr {[$die dy] / double($dbu) / 900.0}] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(REPORT_DIR)/final_floorplan.png

# a small picture of the routed block, supplies and filler left out; the viewer keeps the
# first picture's display options, so the wires are named again here
save_image -resolution [expr {[$die dx] / double($dbu) / 800.0}] \
  -display_option {Nets/Signal true} -display_option {Nets/Clock true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(REPORT_DIR)/final.png
