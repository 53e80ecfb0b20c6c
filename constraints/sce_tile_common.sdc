# Shared by every mode of sce_tile. The mode file sets clock_period and scan_en first.

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
# Edges slower than 150 ps cost the next stage more delay at SS than a buffer does. A BUFx4 drives 32
# loads (about 20 fF) and their wire well inside that edge at SS.
set_max_transition 150 [current_design]
set_max_fanout 32 [current_design]

# Loads
# A membrane macro pin is 5 fF, and the route to it crosses up to about 90 um of channel.
set_load 20 [get_ports {mem_ce mem_we mem_addr* mem_wdata*}]
set_load 10 [get_ports {fire_* scan_out*}]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge: reset and scan
# rst_n comes from the top's reset register of this tile column, scan_en from the top pin, and scan_in
# from a neighbouring tile or a top pin register. The top spends about 60 ps of clock-to-output and
# 100 ps of route out of 350 ps, and the tile keeps the rest for its reset tree. The earliest change is
# a top flop's clock-to-output at FF.
set_input_delay {*}$outside -max 350 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 350 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]

# West edge: events and configuration
# Both buses leave top branch registers in the channel beside the west edge, as reset does.
set_input_delay {*}$outside -max 350 [get_ports {ev_* cfg_*}]
set_input_delay {*}$outside -min 20 [get_ports {ev_* cfg_*}]

# South edge: membrane macro
# The top builds the macro's clock TOP_MEMBRANE_CLOCK_LEAD (100 ps) ahead of this tile's registers
# and holds it within TOP_MEMBRANE_CLOCK_SPREAD (40 ps) at SS, so the lead lies between 60 and 140 ps.
# Write side: 55 ps of setup (50 ps +10%), a lead of up to 140 ps, and 185 ps of route.
set_output_delay {*}$outside -max 380 [get_ports {mem_ce mem_we mem_addr* mem_wdata*}]
# The macro's 55 ps of hold ends 5 ps before our edge with the smallest lead, 60 ps.
set_output_delay {*}$outside -min 0 [get_ports {mem_ce mem_we mem_addr* mem_wdata*}]
# Read side: data leaves 240 ps (218 ps +10%) after a clock at least 60 ps early, and 120 ps is
# left for the route.
set_input_delay {*}$outside -max 300 [get_ports mem_rdata*]
# The earliest change is up to 140 ps early plus 196 ps (218 ps -10%), 56 ps after our edge. We
# keep 50 ps.
set_input_delay {*}$outside -min 50 [get_ports mem_rdata*]

# South edge: fire bits
# The top's return registers stand just below the tile row, so 350 ps covers their setup and the route.
# Their hold is about 15 ps at FF.
set_output_delay {*}$outside -max 350 [get_ports fire_*]
set_output_delay {*}$outside -min -20 [get_ports fire_*]
