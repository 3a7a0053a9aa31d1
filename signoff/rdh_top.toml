include = ["signoff/rdh_top.limits.toml", "signoff/rdh_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/rdh_top/1_synth.v"
def = "build/rdh_top/6_final.def"
gds = "build/rdh_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdh_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdh_top.sdc"]

# the kit's models of these macros are missing or merge writes into the old word
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "rdh_slice"
lef = "build/rdh_slice/rdh_slice.lef"
gds = "build/rdh_slice/6_1_eco.gds"
lib = { slow = "build/rdh_slice/rdh_slice_SS.lib", typical = "build/rdh_slice/rdh_slice_TT.lib", fast = "build/rdh_slice/rdh_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the three top chains are stitched by location after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hresetn"]
reason = "reset pins are asserted asynchronously, and each enters its own domain through a two-stage rdh_sync; hresetn also holds ahb_hreadyout high, a path that stays timed on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request*", "u_status_cdc.acknowledge*"]
reason = "request of the configuration handshake and acknowledge of the status handshake, from hclk into clk through a two-stage rdh_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge*", "u_config_cdc.pull*", "u_config_cdc.config_valid*", "u_status_cdc.request*"]
reason = "acknowledge of the configuration handshake, the core's request for a configuration, its ready flag and the request of the status handshake, from clk into hclk through a two-stage rdh_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.commit_*"]
to = ["u_config_cdc.config_set*"]
reason = "the committed set is held while the request is up, and config_set takes it through a clock gate that the synchronised request enables"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.snapshot*"]
to = ["u_status_cdc.status*"]
reason = "the counter snapshot is held while the request is up, and status takes it through a clock gate that the synchronised request enables"

# the top's own activity is taken while all eight slices match full windows
[power]
mode = "func"
workload = "test=workload"
from_ns = "top_virus_start_ns"
to_ns = "top_virus_end_ns"
