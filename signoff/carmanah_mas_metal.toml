include = ["signoff/carmanah_mas.limits.toml", "signoff/power_sources.toml"]
design = "build/carmanah_mas_metal/src/design.json"

[files]
synth = "build/carmanah_mas_metal/synth/carmanah_mas.v"
def = "build/carmanah_mas_metal/final/carmanah_mas.def"
gds = "build/carmanah_mas_metal/final/carmanah_mas.gds"

# RELEASE 1.5 AS THE START
# A metal-only ECO: every cell of release 1.5's routed layout stays where it is with its master, fill included, and
# only the wiring on M1 to M5 and the vias between them may change. The spare flop that becomes SPATIAL is the one
# new sink of the clock tree, on the MOTION register's leaf.
[frozen]
start = "build/carmanah_mas_lp/final/carmanah_mas.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_g21_dff"]
reason = "the spare flop of group g21 becomes the SPATIAL register on the MOTION register's clock leaf"

# ECO GOALS
# Set from the plan before the ECO's first run. No cell is added, removed, moved or resized. The plan reroutes 9
# nets of release 1.5 (the MOTION clock leaf, a scan enable, the spliced scan link, bit 24 of CD's data, the
# compute reset's inverse, the two factor nets that the select joins and the group's two tie nets) and routes 7
# new ones; the allowance of 16 is for neighbours that the router moves, as it moved 27 beside 208 touched nets
# in release 1.1's ECO.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32

# Setup at the slow corner keeps 3% of the period, hold at the fast corner stays positive, and the cell area is
# release 1.5's.
[[goal]]
figure = "setup_slack_ns"
min = 0.0267

[[goal]]
figure = "hold_slack_ns"
min = 0.001

[[goal]]
figure = "cell_area_um2"
max = 6673

[[mode]]
name = "func"
sdc = ["constraints/carmanah_mas_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carmanah_mas_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"

# PORTS BEYOND THE SPECIFICATION'S BUDGETS
# Scan ports in the functional mode: a fifth of the period, as in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.178]
output_ns = [0.0, 0.178]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and test_mode: driver and load only.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift mode: every port against clk at 100 MHz with a fifth of the period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "frst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-stage synchronizers in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "frst_n"]
modes = ["shift"]
reason = "scan test bypasses the reset synchronizers and drives the reset from its port"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill.write_gray_q", "u_fill.read_gray_q", "u_credit.write_gray_q", "u_credit.read_gray_q"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_comp_rst_f_sync.stage2_q", "u_fab_rst_c_sync.stage2_q"]
reason = "each reset, synchronized into the other clock, comes back to its own clock through a second synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fill.fifo_q", "u_credit.fifo_q"]
reason = "FIFO words, read only after the write pointer has passed its synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "command bits that no packet format uses; the decoder ignores them as the interface note says"

# HAND-OFF VIEWS
# The abstract and the outline are release 1.0's; the timing models, the spare cells left and the ECO's change
# list are the metal layout's own.
[[rebuilt]]
committed = "views/*.lef"
built = "build/carmanah_mas_metal/views/*.lef"

[[rebuilt]]
committed = "views/*.def"
built = "build/carmanah_mas_metal/views/*.def"

[[rebuilt]]
committed = "views/metal/*.lib"
built = "build/carmanah_mas_metal/views/*.lib"

[[rebuilt]]
committed = "views/metal/carmanah_mas_spares.tsv"
built = "build/carmanah_mas_metal/views/carmanah_mas_spares.tsv"

[[rebuilt]]
committed = "views/metal/carmanah_mas_changes.tsv"
built = "build/carmanah_mas_metal/views/carmanah_mas_changes.tsv"
