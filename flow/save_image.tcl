# Layout picture

# Read the layout as DEF, which OpenROAD takes from the flow
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {[info exists ::env(IMAGE_LEFS)]} {
  foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)

# Save
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
