# DESIGN
# The router draws no pictures: OpenROAD reads the DEF and saves them without a window.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)

# LAYOUT, CLOCK TREE AND CONGESTION
# The supply grid covers everything else, so it is left out; the signal wires are left out of the
# clock picture, whose wires are those of the clock nets. The congestion map is the estimate from
# the placed pins (RUDY), which needs no global routes.
set resolution $::env(RESOLUTION)
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(CLOCK_IMAGE)
save_image -resolution $resolution -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(CONGESTION_IMAGE)
