# rows end two microns short of every macro; each row gets end caps and taps every 25 um in a
# checkerboard, well inside the 30 um tap rule
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2
