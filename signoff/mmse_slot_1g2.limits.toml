# mmse_slot at the 1.2 GHz speed grade: a drop-in derivative of release 1.2.1
# with the same function, outline, pins and pin order, closed at 833 ps.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

# each bank counted at 4 mW at 1.1 GHz, scaled with the clock to 1.2 GHz
[power]
macro_mw.fakeram7_256x32 = 4.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode: core_clk at 1.2 GHz in function; the uncertainties and the
# APB and shift clocks are those of the 1.1 GHz slot
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# port budgets outside the block: the neighbours' delays in picoseconds,
# not scaled with the period
[[timing.port]]
name = ["gram_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["sol_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# four-iteration CG problems back to back
[[goal]]
figure = "bench_cycles_per_problem"
max = 600

# time a problem: at least 5% below release 1.2.1's 454 cycles at 909 ps (412.7 ns)
[[goal]]
figure = "ns_per_problem"
value = "bench_cycles_per_problem * period_ns"
max = 392.0

# workload power: release 1.1's 56.0 mW at 1.1 GHz, scaled with the clock
[[goal]]
figure = "power_mw"
max = 61.1

# the outline of release 1.2.1: 171.504 x 131.760 um
[[goal]]
figure = "die_area_um2"
max = 22600
