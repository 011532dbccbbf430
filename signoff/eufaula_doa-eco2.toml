include = "signoff/eufaula_doa.limits.toml"
name = "eufaula_doa-eco2"
design = "eco2/design.json"

# 106,000 cells and ten memories: every tool gets three times its default time
patience = 3

[vars]
layout_odb = "build/eco2/flow/6_final.odb"
layout_gds = "build/eco2/flow/6_final.gds"

[files]
synth = "build/eco2/1_synth.v"
odb = "$layout_odb"
gds = "$layout_gds"

# The routed block of release 1.2 is the start. The change takes spare gates
# into use and rewires them, so every cell stays where it was.
[frozen]
start = "build/spares/flow/6_final.odb"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]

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

# The design check refuses a bind in the bench, so the check that every unit
# clock gate is closed while the engine is idle sits in models of the kit's
# gate cells, which keep the cells' Liberty function: the RTL's gate, and the
# one that the final netlist uses.
[sim]
models = ["build/eco2/source/tb/models/ICGx1_ASAP7_75t_L.sv", "build/eco2/source/tb/models/ICGx4_ASAP7_75t_SL.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/eufaula_doa.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/eufaula_doa.sdc"]

# ports that the locked budgets leave out: the clock's driver, the scan ports
# in both modes, and the streams in the shift mode, where they keep their
# functional budgets
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["m_axis_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after the floorplan"
