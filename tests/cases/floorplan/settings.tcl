# Small placed block for the floorplan check

set utilization 0.28
set macro_halo 1.08
set macro_channel 3.0
set signal_layers {M2 M5}
set pin_layers {M4 M5}
