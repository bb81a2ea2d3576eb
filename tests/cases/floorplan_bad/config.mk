# Settings that break the floorplan rules: routing above M5 and no keep-out
export DESIGN_NAME = smrf_quad
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
