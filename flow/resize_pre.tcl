source $::env(CQE_SDC_FILE)

# In the denser rows the slew repair hangs up to 68 scan enable pins on one
# buffer, so every net but the clocks is held to the floorplan check's 64.
set_max_fanout 64 [current_design]
