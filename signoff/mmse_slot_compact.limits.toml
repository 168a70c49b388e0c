# mmse_slot, compact derivative: release 1.3's function at 1.1 GHz in a smaller
# outline, with the ports, pin order, clocks, port budgets and layers of the slot.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

# each bank counted at 4 mW for the drop
[power]
macro_mw.fakeram7_256x32 = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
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

# port budgets outside the block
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

# workload power: release 1.1's target at 1.1 GHz
[[goal]]
figure = "power_mw"
max = 56.0

# the compact outline: 162.000 x 125.280 um, 1.29:1, 10% below the slot's 22,597 um2
[[goal]]
figure = "die_area_um2"
max = 20300
