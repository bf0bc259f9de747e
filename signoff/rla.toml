include = ["signoff/rla.limits.toml", "signoff/rla.coverage.toml", "signoff/rla.crossings.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_pkt"]]

[files]
synth = "build/rla/synth/rla.v"
odb = "build/rla/final/rla.odb"
gds = "build/rla/final/rla.gds"

[[mode]]
name = "func"
sdc = ["constraints/rla.sdc"]
vars = { RLA_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rla.sdc"]
vars = { RLA_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
