include = ["signoff/vcb.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# the layout judged: eco, the ECO stage on the flow's route (default), or base, the flow's route (-D variant=base)
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/vcb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/vcb/$variant/6_final.odb"
gds = "build/flow/results/asap7/vcb/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# budgets that the locked limits leave to the project: scan ports get half a cycle in each mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# clock-domain crossings (interface and specification: the ring domain and the start and status handshakes)
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second"]
modes = ["func", "shift"]
reason = "core_rst_n asserts asynchronously and is released through the two-flop reset synchronizer u_core_reset_sync on core_clk; the synchronizer stays off the scan chains, and in shift mode the scan muxes in front of the other flops leave its path to be timed as in the functional mode"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_first", "u_ring_reset_sync.u_second"]
modes = ["func", "shift"]
reason = "ring_rst_n asserts asynchronously and is released through the two-flop reset synchronizer u_ring_reset_sync on the ring clock; the synchronizer stays off the scan chains, and in shift mode the scan muxes in front of the other flops leave its path to be timed as in the functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_start_cdc.request", "u_start_cdc.acknowledge", "u_snapshot_cdc.request", "u_snapshot_cdc.acknowledge"]
reason = "request and acknowledge of the start and snapshot handshakes, each a single register bit taken through a two-flop synchronizer (vcb_sync) in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_start_cdc.start_height"]
reason = "the batch height is loaded on the ring clock when the start handshake opens and held until it closes; the core reads it only on start_request, which follows from the request synchronizer u_start_cdc.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_cdc.held_status", "u_snapshot_cdc.held_count"]
reason = "the status snapshot is loaded on core_clk before the acknowledge rises and held until the next request; the ring side takes it through the clock gate u_gate_snapshot, enabled by the acknowledge synchronizer u_snapshot_cdc.u_acknowledge_sync"
