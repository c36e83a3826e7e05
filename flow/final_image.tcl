source flow/setup.tcl
set block [ord::get_db_block]

# layout picture of the routed block, supplies and filler left out
set resolution [expr {[[$block getDieArea] dx] / double($dbu) / 800.0}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(REPORT_DIR)/final.png
