include = ["signoff/efex_top.limits.toml", "flow/generated/efex_top_bumps.toml"]
design = "designs/efex_top.json"
patience = 4

[files]
synth = "build/efex_top/1_synth.v"
odb = "build/efex_top/6_final.odb"
gds = "build/efex_top/6_final.gds"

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
lef = "build/efex_scorer/7_eco_efex_scorer.lef"
gds = "build/efex_scorer/7_eco.gds"
lib = { slow = "build/efex_scorer/7_eco_efex_scorer_ss.lib", typical = "build/efex_scorer/7_eco_efex_scorer_tt.lib", fast = "build/efex_scorer/7_eco_efex_scorer_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

# UNUSED AHB-LITE INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the slave answers single transfers and needs no burst, protection or lock information"

# DIE AREA
# Fixed at RTL freeze: the outline built from the parts, each partition at its 54% outline, and
# 12 um channels and strips (222.048 x 328.320 um).
[[goal]]
figure = "die_area_um2"
max = 72903.0
