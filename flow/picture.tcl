# Picture of a stage's DEF, drawn by OpenROAD's viewer

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(DEF)

# Whole die, then without the top-metal mesh
save_image -width 2400 $::env(PICTURE)
save_image -width 2400 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  [file rootname $::env(PICTURE)]_cells.png
