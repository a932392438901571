# Placement picture of the top level from the DEF, for the documents

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $::env(CHAN_VIEWS)/hma_chan.lef
read_def $::env(PICTURE_DEF)

# Cells, blocks, regions and pins without the grid; a routed design keeps its signal wiring
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2}
if {[info exists ::env(PICTURE_LAYERS)] && $::env(PICTURE_LAYERS) eq "routing"} {
  set layers {Metal1 TopMetal1 TopMetal2 TopVia1 TopVia2}
}
set hidden {}
foreach layer $layers {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image {*}$hidden -display_option {Misc/Instances/Names false} -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
