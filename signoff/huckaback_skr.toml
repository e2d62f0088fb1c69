include = ["signoff/huckaback_skr.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# SRAM MODEL
[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after global placement"

# The scan stitching puts a DLLx1 lockup latch wherever a chain changes
# clock domain, as the requirements ask; r10's sign-off run listed all 178
# of them as unlisted latches.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitching inserts where a chain changes clock domain, as the requirements ask; each sits only between two scan cells of one chain"

# PORT BUDGETS OUTSIDE THEIR LOCKED MODES
# The locked limits time the scan ports in shift only and the functional ports
# outside shift only. Every port still carries a delay in every mode, so these
# entries give the same budgets in the other modes.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.07]
output_ns = [0.0, 2.07]

[[timing.port]]
name = "jtag_tdi"
modes = ["shift"]
input_ns = [0.0, 2.25]
