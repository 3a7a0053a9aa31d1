include = ["signoff/rdh_top.limits.toml", "signoff/rdh_top.bumps.toml"]
name = "rdh_top-1200"
design = "designs/rdh_top_1200.json"
# the all draw's bar rests on the proof of mutant 9, whose time the report
# does not give; every time-out is tripled, as at the base tops
patience = 3

[files]
synth = "build/rdh_top_1200/1_synth.v"
def = "build/rdh_top_1200/6_1_eco.def"
gds = "build/rdh_top_1200/6_1_eco.gds"

# the grade's own goal: the 1.2 GHz core clock
[[goal]]
figure = "period_ns"
max = 0.8334

# the base constraints at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/rdh_top.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/rdh_top.sdc"]
vars = { CORE_PERIOD = "833" }

# the kit's models of these macros are missing or merge writes into the old word
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "rdh_slice"
# the grade slice, signed off as rdh_slice-1200
lef = "build/rdh_slice_1200/rdh_slice.lef"
gds = "build/rdh_slice_1200/6_1_eco.gds"
lib = { slow = "build/rdh_slice_1200/rdh_slice_SS.lib", typical = "build/rdh_slice_1200/rdh_slice_TT.lib", fast = "build/rdh_slice_1200/rdh_slice_FF.lib" }
report = "build/signoff/rdh_slice_1200/report.json"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[84]", "m_axis_tdata[85]", "m_axis_tdata[86]", "m_axis_tdata[87]", "m_axis_tdata[88]", "m_axis_tdata[89]",
  "m_axis_tdata[90]", "m_axis_tdata[91]", "m_axis_tdata[92]", "m_axis_tdata[93]", "m_axis_tdata[94]", "m_axis_tdata[95]",
  "m_axis_tdata[108]", "m_axis_tdata[109]", "m_axis_tdata[110]", "m_axis_tdata[111]"]
reason = "reserved fields [95:84] and [111:108] of the detection beat are 0 by the interface specification"

[[allow]]
what = "constant_output"
names = ["ahb_hresp", "ahb_hrdata[31]"]
reason = "every transfer is answered OKAY, and no register has a bit 31, so a read returns 0 there"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a 32-bit word access: the byte address bits and the size are ignored, and htrans[1] alone tells a transfer from idle or busy"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[15]", "ahb_hwdata[31]"]
reason = "no writable register field holds bit 15 or bit 31"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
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
