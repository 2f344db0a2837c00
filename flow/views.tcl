# Partition views for the top

source $::env(FLOW_DIR)/common.tcl

# Constraints without port drivers, because the top's own cells drive the pins
set ::partition_view 1
load_stage 3_5_detail_place

# Write the abstract and the slow-corner timing model of the placed partition
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $results/$level.lef
write_timing_model -library_name ${level}_slow $results/${level}_slow.lib
