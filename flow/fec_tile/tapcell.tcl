# Sign-off wants every cell within 30 um of a tap along both wells. Taps 25 um apart in a checkerboard
# leave no cell more than 12.5 um from one in its own row.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
