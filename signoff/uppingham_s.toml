include = ["signoff/uppingham_s.limits.toml", "signoff/uppingham.sources.toml"]
design = "designs/uppingham_s.json"
patience = 4

[vars]
out = "build/uppingham_s"

[files]
synth = "$out/1_synth.v"
odb = "$out/6_final.odb"
gds = "$out/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/speed_s/func.sdc", "constraints/speed_s/func_scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/scan_ports.sdc"]

# MACROS
# The kit's models are stubs or have wrong ports, so every macro is simulated by its own model.
# Its views come from make macro-views-s: the kit's timing with the placeholder power left out,
# because static IR takes 2.73 mW for each macro, the specification's 2.5 mW at 1.1 GHz scaled to 1.2 GHz.
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]
lib = "$out/macros/fakeram7_256x32.lib"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]
lib = "$out/macros/fakeregfile_32x46.lib"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]
lib = "$out/macros/fakeram_256x128.lib"

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]
lib = "$out/macros/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]
lib = "$out/macros/fakeram7_64x256.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each clearing only first stages of reset synchronizers: ring_rst_n that of the ring domain, core_rst_n that of the core domain and the one through which the ring side sees a core reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode hands each reset pin straight to the logic that it resets, and core_rst_n also to the ring side's view of the core, where the test SDC times it as a synchronous input"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.request_reg", "u_ring_cdc.core_active_reg", "u_ring_cdc.core_ack_reg", "u_ring_cdc.core_released_reg"]
reason = "level handshake of the ring bridge, and the ring side's release of the core after a core reset, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.hold_write_reg", "u_ring_cdc.hold_wdata[*]_reg", "u_ring_cdc.answer_addr[*]_reg"]
to = ["u_ring_cdc.req_write_reg", "u_ring_cdc.req_wdata[*]_reg", "u_ring_cdc.req_addr[*]_reg"]
reason = "request fields are loaded with the consumed request and held until its answer leaves, the request level rises with them or later and falls before they change, and the core side loads them only on the synchronized level after it has seen core_released fall and rise since its own reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.core_rdata[*]_reg"]
to = ["u_ring_node.ring_out_data[*]_reg"]
reason = "read data is held from before the acknowledge level changes until the next request, and the ring side loads it on the synchronized acknowledge"

# POWER
# S keeps stepping A's outline and M7 straps, so the chip's M8 straps cross them at A's points, and
# make sources-s requires S's own database to give exactly those. Each SRAM adds 2.73 mW, the
# specification's 2.5 mW scaled from 1.1 to 1.2 GHz.
[power]
workload = "test=workload"
macro_mw.fakeram7_256x32 = 2.73
macro_mw.fakeregfile_32x46 = 2.73
macro_mw.fakeram_256x128 = 2.73
macro_mw.fakeram_256x64 = 2.73
macro_mw.fakeram7_64x256 = 2.73
