include = "signoff/saft_focus.limits.toml"
design = "designs/saft_focus.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/saft_sram_2p_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/saft_sram_1p_model.sv"]

[files]
synth = "build/saft_focus/results/ihp-sg13g2/saft_focus/base/1_2_yosys.v"
odb = "build/saft_focus/results/ihp-sg13g2/saft_focus/base/6_final.odb"
gds = "build/saft_focus/results/ihp-sg13g2/saft_focus/base/saft_focus_fill.gds"

[[mode]]
name = "func"
sdc = ["constraints/saft_focus.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saft_focus.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/saft_focus.bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the flops before the power grid, and the two chains are stitched after global placement. The RTL declares the scan ports and ties scan_out low."

[timing]
max_slew_ns = 1.0

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 15

[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"
