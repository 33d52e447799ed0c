include = ["signoff/prml_part.limits.toml", "signoff/prml_part.coverage.toml"]
design = "designs/prml_part.json"
patience = 3

[vars]
results = "build/flow/results/ihp-sg13g2"

[files]
synth = "$results/prml_part/base/1_2_yosys.v"
odb = "$results/prml_part/base/6_final.odb"
gds = "$results/prml_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/prml_part.sdc"]
vars = { PRML_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["sdc/prml_part.sdc"]
vars = { PRML_MODE = "bist" }

[[mode]]
name = "capture"
sdc = ["sdc/prml_part.sdc"]
vars = { PRML_MODE = "capture" }

[[mode]]
name = "shift"
sdc = ["sdc/prml_part.sdc"]
vars = { PRML_MODE = "shift" }

# Half of each boundary path for either level, derived in the SDC.
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops by scan flops and stitches the four chains after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port belongs to the partition's test interface, but the top holds the partition's reset inactive and selects its clock in test mode, so no partition logic reads it"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]
