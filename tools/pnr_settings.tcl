# Settings of the layout tool's own, read by each stage once the design is loaded

# Price of speed in repair
# Repair stops where a further step costs more area than the period that it gains is worth at the
# default price, which left the clock gate enables of the context table 16 ps short after the
# tree, with under half of the core in cells.
set_opt_config -area_per_period 10
