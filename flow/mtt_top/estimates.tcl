# Wire estimates and repair limits of the top's flow, sourced by every stage
# after synthesis in place of the platform's RC settings alone.
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed nets of many loads come out far worse than their placement estimate.
# On the ninth pass's layout, read on sign-off's slow-corner extraction, a
# BUFx5 driving 90 loads within 35 x 19 um had 156 ps of slew at its output
# and 616 ps at its farthest load, where the estimate gave 209 ps: the routed
# tree was 209 um long at 66 ohm/um with its vias, twice the estimate's
# resistance. Twenty nets of over 64 loads and sixteen of 33 to 64 held most
# of the 1,784 pins over the slew limit. The repairs keep each net to 32
# loads, so that such nets are split into local ones. The limit serves the
# flow only; sign-off's constraints set none.
set_max_fanout 32 [current_design]
