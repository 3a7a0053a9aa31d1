include = "signoff/rdh_slice.limits.toml"
name = "rdh_slice-1200"
design = "designs/rdh_slice_1200.json"

[files]
synth = "build/rdh_slice_1200/1_synth.v"
def = "build/rdh_slice_1200/6_1_eco.def"
gds = "build/rdh_slice_1200/6_1_eco.gds"

# the grade's own goal: the 1.2 GHz core clock
[[goal]]
figure = "period_ns"
max = 0.8334

# the slice's port budgets at 0.833 ns: the top gets 500 ps of the period on each side of every slice port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the base constraints at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/rdh_slice.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/rdh_slice.sdc"]
vars = { CORE_PERIOD = "833" }

# the kit's models of these macros are missing or merge writes into the old word
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the four chains are stitched by location after global placement; the RTL ties scan_out low"

# the slice's activity is taken while slice 0 matches a full window every cycle,
# and each of the eight copies at the top counts with this power
[power]
mode = "func"
workload = "test=workload"
from_ns = "slice_virus_start_ns"
to_ns = "slice_virus_end_ns"
