include = "signoff/efex_scorer.limits.toml"
design = "designs/efex_scorer.json"

[files]
synth = "build/efex_scorer/1_synth.v"
odb = "build/efex_scorer/6_final.odb"
gds = "build/efex_scorer/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/efex_scorer.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "iso"
sdc = ["constraints/efex_scorer.sdc"]
vars = { SIGNOFF_MODE = "iso" }

[[mode]]
name = "shift"
sdc = ["constraints/efex_scorer.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# MEMORIES
[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"
