include = "signoff/mmse_slot_compact.limits.toml"
design = "design.json"
patience = 3

# The compact slot, release 1.3's function at 1.1 GHz in a smaller outline:
# the flow's build folder for the level (make LEVEL=compact, the default),
# and release 1.2 rebuilt from its own commit (make base), whose ports and
# pin order releases 1.2.1 and 1.3 keep. Other folders with -D build=FOLDER
# and -D base=FOLDER.
[vars]
build = "build/mmse_slot_compact"
base = "build/mmse_slot_1_2/build"

[files]
synth = "$build/synth/1_synth.v"
odb = "$build/final/6_final.odb"
gds = "$build/final/6_final.gds"

# The compact slot is a new implementation with its own outline, pin
# positions and supply straps; its ports and pin order are those of
# releases 1.2.1 and 1.3. The start is release 1.2's final database, which
# make base rebuilds from its commit and holds to its recorded digest; 1.3
# kept the same ports and pin order against it, and taking 1.3's database
# instead would add its 90-minute build to every sign-off of this level.
[frozen]
start = "$base/final/6_final.odb"
keep = ["ports", "pin_order"]
reason = "the compact slot keeps the ports and pin order of releases 1.2.1 and 1.3, which are release 1.2's; its outline, pin positions and straps are its own"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }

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
from = ["u_core_reset_sync.reset"]
reason = "the core's synchronized reset, a level that the APB side reads as the core reset notice"

[[crossing]]
scheme = "synchroniser"
from = ["u_count_clear.request"]
reason = "the counts' clear request of a reset of both domains, an apb_clk level that the core reads while in reset"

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
