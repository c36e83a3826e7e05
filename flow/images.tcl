# layout picture of the placed block
set resolution [expr {[[$block getDieArea] dy] / double($dbu) / 900.0}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORT_DIR)/place.png
