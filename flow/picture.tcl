# Layout picture from a DEF: macros, pins and the routed clock nets
# Environment: PICTURE_DEF, PICTURE_PNG

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# The picture is drawn once the viewer has started, so the commands go to it as one script.
gui::show [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Nets/Signal" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Instances/StdCells/*" visible false} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  "save_image -width 800 $::env(PICTURE_PNG)"] "\n"] false
