# TAPS AND END CAPS
# Taps every 25 um keep each cell within the 30 um of the sign-off rule. Rows stop 2 um short
# of the macros so that their pin edges stay free for access.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
