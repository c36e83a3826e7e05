source flow/setup.tcl
set block [ord::get_db_block]

# Rows are cut back from every macro by the halo, which keeps cells clear of the macro pins.
# Rows too short to hold a tap beside a macro are removed, so no cell sits beyond tap range.
set halo $::env(MACRO_HALO)
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

write_db $::env(OUT_DB)
