design = "designs/prml_top.json"

[vars]
results = "build/flow/results/ihp-sg13g2"

[files]
synth = "$results/prml_top/base/1_2_yosys.v"
odb = "$results/prml_top/base/6_final.odb"
gds = "$results/prml_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/prml_top.sdc"]
vars = { PRML_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["sdc/prml_top.sdc"]
vars = { PRML_MODE = "bist" }

[[mode]]
name = "capture"
sdc = ["sdc/prml_top.sdc"]
vars = { PRML_MODE = "capture" }

[[mode]]
name = "shift"
sdc = ["sdc/prml_top.sdc"]
vars = { PRML_MODE = "shift" }

# The test ports keep the test controller's budget in the functional modes,
# where their paths are cut in the SDC but the ports stay constrained.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# The AHB bus reset is released on a clk_fabric edge, so it takes the bus's budget.
[[timing.port]]
name = ["rst_fabric_n"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]

[[inserted]]
hold = { test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow replaces the top's flops by scan flops and stitches its chain segments after synthesis; outside test mode the registered scan enable is held low"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the AHB-Lite slave serves bursts as single transfers and has no protected or locked accesses, so it reads neither the burst type nor the protection and lock signals, and of htrans only bit 1, which tells an active transfer from IDLE and BUSY"

[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
to = ["u_bist_sync.stage"]
reason = "the test controller drives bist_mode with no clock; two stages in clk_sample"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
to = ["u_reset_tree.u_sync.stage"]
reason = "asserted at any time and released through one two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_registers.acknowledge", "u_registers.reject", "u_registers.sample_up"]
reason = "request, acknowledge and reject levels of the AHB handshake, and the sample side's ready flag, each through two stages"

[[crossing]]
scheme = "other"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_mask", "u_ahb.request_data"]
reason = "held from the rise of the request until its acknowledge, and used only after the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_registers.response_data"]
to = ["u_ahb.hrdata"]
reason = "held from the rise of the acknowledge until the request falls, and taken into hrdata only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["scan_in", "scan_bypass"]
to = ["part[*].u_part.scan_in"]
reason = "chain input and bypass select, which reach the partitions' chain inputs and which only the test clocks use; their paths are cut outside test mode"

[[macro]]
name = "prml_part"
lef = "$results/prml_part/base/prml_part.lef"
gds = "$results/prml_part/base/6_final.gds"
lib = { slow = "$results/prml_part/base/prml_part_slow.lib", typical = "$results/prml_part/base/prml_part_typ.lib", fast = "$results/prml_part/base/prml_part_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
