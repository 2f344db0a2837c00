# Tap cells

source $::env(FLOW_DIR)/common.tcl
load_stage 2_1_floorplan

# Cut the rows under each SRAM and its halo, then place taps and end caps
# A tap every 25 um keeps every cell within the kit's 30 um of one.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

save_stage 2_2_tapcell
