include = "signoff/mmse_slot_1g2.limits.toml"
design = "$design"
patience = 3

# The 1.2 GHz grade, a drop-in for release 1.2.1: release 1.3 built by the
# make of its commit f648889 (make release_1_3), and release 1.2 rebuilt
# from its own commit as the start of the drop-in proof. Other folders with
# -D build=FOLDER and -D base=FOLDER. The constraints are the head's, with
# core_clk at the grade's 833 ps. make signoff_1_3 passes -D design= with
# the design description of f648889's RTL and bench, which the crossings
# below name. The default, the head's description at 833 ps, serves the
# early check of the constraints on the head's netlist.
[vars]
design = "design_1g2.json"
build = "build/mmse_slot_1_3/build"
base = "build/mmse_slot_1_2/build"

[files]
synth = "$build/synth/1_synth.v"
odb = "$build/final/6_final.odb"
gds = "$build/final/6_final.gds"

# The grade keeps release 1.2.1's ports, pin shapes (the supply straps
# included), pin order and outline, which are release 1.2's.
[frozen]
start = "$base/final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade drops into the place of release 1.2.1, whose ports, pins and outline are those of release 1.2"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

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
from = ["core_idle"]
reason = "STATUS.IDLE, a core_clk register, into the two-flop synchronizer on apb_clk; a level that changes at most once in a stall"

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
