# =============================================================================
# layout_picture.tcl    Picture of the routed layout for the README
# =============================================================================

# Reads the technology and cell LEFs and the final DEF named by the
# environment, and writes a PNG of the whole die.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

# power straps hide the cells, so supply nets are left out
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.1 $::env(LAYOUT_PNG)
