# Settings of the timing ECO round, in ps

# Threshold swaps
# Sign-off read setup 14 to 15 ps better than the flow's own extraction on the base layouts, and
# the swaps aim this margin above 0 on the flow's reading.
set eco_setup_margin 15
set eco_swap_passes 10
set eco_swap_paths 200

# Hold repair after the swaps
# A margin just under 0 repairs only the ends that miss, without padding those that meet narrowly.
set eco_hold_margin -0.1
