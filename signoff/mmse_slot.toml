include = "signoff/mmse_slot.limits.toml"
design = "$eco/design.json"
patience = 3

# Release 1.2.1 is a metal-only change on release 1.2, which is rebuilt
# from its own commit; the change and its views are built by release
# 1.2.1's own commit (make release_1_2_1). Its constraints at 909 ps are
# kept in eco/constraints. Other folders with -D base=FOLDER and
# -D eco=FOLDER.
[vars]
base = "build/mmse_slot_1_2/build"
eco = "build/mmse_slot_eco"

[files]
synth = "$eco/synth/1_synth.v"
odb = "$eco/final/6_final.odb"
gds = "$eco/final/6_final.gds"

[frozen]
start = "$base/final/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "release 1.2.1 changes metal and vias only, on spare cells that release 1.2 placed"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_enable"]
reason = "ENABLE (CTRL bit 0) is a level written by APB and read by the ingest"

[[crossing]]
scheme = "synchroniser"
from = ["u_retired_count.count_gray", "u_framing_count.count_gray", "u_saturation_count.count_gray"]
reason = "Gray counts that step at most once in 32 core_clk cycles, so a sample sees at most one changing bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset", "u_apb_reset_sync.reset"]
reason = "each domain's synchronized reset is a level that the other domain reads as a reset notice"

[[crossing]]
scheme = "synchroniser"
from = ["ecospare_c3_r4_sdfhx1_1"]
reason = "STATUS.IDLE, a core_clk register on a spare flop, into the two-flop synchronizer on apb_clk; a level that changes at most once in a stall"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "raw resets, asynchronous at the pins, each into the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan_en is held low in function and changes only while the clocks are stopped"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on byte addresses, so the two low address bits are ignored"

[[coverage.exclude]]
module = "mmse_seq"
text = ["if (counter < 16) begin"]
reason = "the diagonal phase lasts exactly 16 cycles at four and at two lanes, because every reciprocal is ready before its row is swept, so each cycle of the phase reads a diagonal"

[[coverage.exclude]]
module = "mmse_lane"
text = ["one_hot_s1 = half_s1", "one_hot_s3 = half_s3", "one_hot_s5 = half_s5"]
reason = "the half select is constant 0 with the four lanes that are built, since each lane then owns a whole VRF slice; only a two-lane build selects the upper half"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

# targets of the metal-only change: no cell added, removed, resized or
# moved, and the rerouting held to 0.2% of the block's 84,994 nets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 170
