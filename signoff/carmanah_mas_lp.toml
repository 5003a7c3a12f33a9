include = ["signoff/carmanah_mas.limits.toml", "signoff/power_sources.toml"]
design = "build/carmanah_mas_lp/src/design.json"

[files]
synth = "build/carmanah_mas_lp/synth/carmanah_mas.v"
def = "build/carmanah_mas_lp/final/carmanah_mas.def"
gds = "build/carmanah_mas_lp/final/carmanah_mas.gds"

# RECOVERY GOALS
# Setup at the slow corner keeps 3% of the period after sizing down, and hold at the fast corner stays positive
# with the smaller margin. Cell area counts the spare cells, so its goal is the recovered function's 6,574 um2
# and the spare cells' cap of 1.5% of it (99 um2).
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
# The abstract and the outline are release 1.0's; the timing models and the spare-cell list are the recovered
# layout's own.
[[rebuilt]]
committed = "views/*.lef"
built = "build/carmanah_mas_lp/views/*.lef"

[[rebuilt]]
committed = "views/*.def"
built = "build/carmanah_mas_lp/views/*.def"

[[rebuilt]]
committed = "views/lp/*.lib"
built = "build/carmanah_mas_lp/views/*.lib"

[[rebuilt]]
committed = "views/lp/carmanah_mas_spares.tsv"
built = "build/carmanah_mas_lp/views/carmanah_mas_spares.tsv"
