include = ["signoff/efex_top.limits.toml", "flow/generated/efex_top_bumps.toml"]
design = "designs/efex_top.json"
patience = 4

[files]
synth = "build/efex_top/1_synth.v"
odb = "build/efex_top/12_eco.odb"
gds = "build/efex_top/12_eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/efex_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "iso"
sdc = ["constraints/efex_top.sdc"]
vars = { SIGNOFF_MODE = "iso" }

[[mode]]
name = "shift"
sdc = ["constraints/efex_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# MEMORIES AND PARTITIONS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "efex_scorer"
lef = "build/efex_scorer/8_eco_efex_scorer.lef"
gds = "build/efex_scorer/8_eco.gds"
lib = { slow = "build/efex_scorer/8_eco_efex_scorer_ss.lib", typical = "build/efex_scorer/8_eco_efex_scorer_tt.lib", fast = "build/efex_scorer/8_eco_efex_scorer_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

# UNUSED AHB-LITE INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave answers single transfers and needs no burst, protection or lock information; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "every register is at most 16 bits wide, and the interface specification reads the upper half of each word as zero"

[[allow]]
what = "constant_output"
names = ["tob_data[0]", "tob_data[1]", "tob_data[2]", "tob_data[3]"]
reason = "the TOB format leaves bits [3:0] zero"

# CLOCK-DOMAIN CROSSINGS
# Only the register handshake crosses between clk and fab_clk: request and acknowledge each pass
# an efex_sync2, and the held address, write data and read data are qualified by them.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.ack", "u_control.req"]
reason = "handshake request (fab_clk to clk) and acknowledge (clk to fab_clk), each through efex_sync2"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["fabric_rst_n", "u_fabric_reset_sync.stage1_q"]
reason = "asynchronous fabric reset, asserted at once and released through its own synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_rst_n", "u_core_reset_sync.stage1_q"]
reason = "asynchronous core reset, asserted at once and released through its own synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the synchronized core reset reaches the fabric side only through a synchroniser, so the slave answers ERROR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_control.req_wdata", "u_control.req_addr", "u_control.req_write", "u_control.u_csr.weight"]
reason = "held by the fabric side from the request until the acknowledge, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.ack_error", "u_control.ack_rdata"]
reason = "held by the core from the acknowledge until the next request, and taken by the fabric side only on the synchronized acknowledge"

