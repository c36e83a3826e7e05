# layout pictures of the placed block
set resolution [expr {[[$block getDieArea] dy] / double($dbu) / 900.0}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(REPORT_DIR)/place.png
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
  $::env(REPORT_DIR)/place_rudy.png
