set first_stages [get_pins -hierarchical *sync_stage1*/D]

# one core_clk period in function, in either mode, set by the level
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
  error "crossings.sdc: CORE_PERIOD_PS, the level's core_clk period in ps, is not set"
}
set crossing_bound $::env(CORE_PERIOD_PS)

# Every apb_clk to core_clk path, and back, ends on a two-flop synchronizer
# that tolerates any phase. The bound of one core period keeps each launch
# close to its first stage, so the bits of a Gray count arrive well inside
# one sample of the other clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to $first_stages
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages

# The first stage samples the other clock at any phase, so no hold check
# applies across the crossing.
set_false_path -hold -from [get_clocks apb_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# The raw resets are asynchronous at the pins and reach only their own
# reset synchronizer, so they are bounded like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
