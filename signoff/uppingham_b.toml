include = "signoff/uppingham.limits.toml"
design = "designs/uppingham_b.json"
patience = 4

[vars]
out = "build/uppingham_b"
a_final = "build/uppingham/6_final.odb"

[files]
synth = "$out/1_synth.v"
odb = "$out/6_final.odb"
gds = "$out/6_final.gds"

# ECO
# Logic and netlist are left out because stepping B rewires spare cells. Every cell keeps its
# master and place, and only M1 and above are redrawn.
[frozen]
start = "$a_final"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/scan_ports.sdc"]

# MACROS
# The kit's models are stubs or have wrong ports, so every macro is simulated by its own model
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through the reset synchronizer of its own domain"
