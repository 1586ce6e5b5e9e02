include = ["signoff/saft_top.limits.toml", "signoff/saft_top.$decks.toml"]
design = "designs/saft_top.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/saft_sram_2p_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/saft_sram_1p_model.sv"]

[vars]
stage = "6_final"
decks = "main_rules"
focus = "build/saft_focus/results/ihp-sg13g2/saft_focus/base"

[files]
synth = "build/saft_top/results/ihp-sg13g2/saft_top/base/1_2_yosys.v"
odb = "build/saft_top/results/ihp-sg13g2/saft_top/base/$stage.odb"
gds = "build/saft_top/results/ihp-sg13g2/saft_top/base/saft_top_fill.gds"

[[macro]]
name = "saft_focus"
lef = "$focus/saft_focus.lef"
gds = "$focus/saft_focus_fill.gds"
lib = { slow = "$focus/saft_focus_slow.lib", typical = "$focus/saft_focus_typ.lib", fast = "$focus/saft_focus_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/saft_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saft_top.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/saft_top.bist.sdc"]

[timing]
max_slew_ns = 1.0

[[timing.port]]
name = "tms"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdi"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdo"
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, "u_focus*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the core clock's flops before the power grid, and the eight chains are stitched after global placement, each through a lockup latch into its partition's scan_in, which the synthesized netlist ties low and which only shift mode uses"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between each top chain segment and its partition's chain, open while the core clock is low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "asynchronous resets, released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift and capture, where the tester drives both resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request*", "u_tap.snapshot_request*", "u_sequencer.mbist_done*", "u_sequencer.snapshot_ack*"]
reason = "memory test request and status snapshot request into clk, done and the snapshot acknowledge into tck, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.mbist_busy*"]
stages = 3
reason = "memory test busy into tck through a three-flop synchronizer whose first stage busy also sets, so that a run too short for any tck edge, or one while tck is stopped, is still seen"

[[crossing]]
scheme = "reset"
from = ["u_sequencer.mbist_busy"]
to = ["u_tap.u_busy_sync.stage1*"]
reason = "busy also sets that synchronizer's first stage through its asynchronous pin, and the two plain stages behind it resolve the release"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.mbist_fail*", "u_sequencer.snapshot\\[*"]
reason = "fail bits and status snapshot, held while the test port captures them after the synchronized done or acknowledge"

[[fault]]
patch = "tests/faults/mbist_voxel1_compare.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/position_upper_scale_byte.patch"
fails = "bench:run/test=jumps"

[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"
sources.VDD = [["TopMetal2", 815.0, 62.68], ["TopMetal2", 2445.0, 62.68], ["TopMetal2", 4075.0, 62.68],
               ["TopMetal2", 815.0, 1562.68], ["TopMetal2", 2445.0, 1562.68], ["TopMetal2", 4075.0, 1562.68]]
sources.VSS = [["TopMetal2", 815.0, 32.68], ["TopMetal2", 2445.0, 32.68], ["TopMetal2", 4075.0, 32.68],
               ["TopMetal2", 815.0, 1592.68], ["TopMetal2", 2445.0, 1592.68], ["TopMetal2", 4075.0, 1592.68]]
