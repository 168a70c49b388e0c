# Release 1.2.1's constraints at 909 ps, as its commit ec9e3c2 has them in
# constraints/; only the paths of the parts that they source differ.
set first_stages [get_pins -hierarchical *sync_stage1*/D]

# From release 1.2.1 the idle synchronizer's first stage is a spare flop,
# whose name the pattern does not take. It is the load of core_idle_n, a
# net that release 1.2 does not have.
set idle_first_stage [get_pins -quiet -of_objects [get_nets -quiet core_idle_n] -filter "direction==input"]
set first_stages [concat $first_stages $idle_first_stage]

# Every apb_clk to core_clk path, and back, ends on a two-flop synchronizer
# that tolerates any phase. The bound of one core period keeps each launch
# close to its first stage, so the bits of a Gray count arrive well inside
# one sample of the other clock.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to $first_stages
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages

# The first stage samples the other clock at any phase, so no hold check
# applies across the crossing.
set_false_path -hold -from [get_clocks apb_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# The raw resets are asynchronous at the pins and reach only their own
# reset synchronizer, so they are bounded like a crossing.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
