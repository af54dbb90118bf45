include = ["signoff/mcv.limits.toml", "signoff/mcv.power.toml"]
design = "design.json"
patience = 3
related_clocks = [["core_clk", "cfg_clk"]]

# the flow's build folder; a copied result can be judged with -D build=FOLDER
[vars]
build = "build/mcv"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcv_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mcv_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcv_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mcv_capture.sdc"]

# port drivers and loads, and the budgets that the limits leave open

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ing_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "crd_*"
modes = ["shift", "capture"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "egr_*"
modes = ["shift", "capture"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "axil_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]

[[timing.port]]
name = "irq"
output_ns = [0.0, 0.980]

[[timing.port]]
name = "*_rst_n"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.1778]
output_ns = [0.0, 0.1778]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.0, 0.1778]

[[timing.port]]
name = "test_mode"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after placement, and test_mode only bypasses memory read data"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch of scan chain 0, which passes from the cfg_clk registers to core_clk registers; it holds the last cfg_clk stage while cfg_clk is high"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]", "egr_user[46]", "egr_user[47]"]
reason = "the responses are OKAY (0) or SLVERR (2) only, so bit 0 is always 0; egr_user[47:46] are reserved verdict bits, always 0 (specification, Verdict table)"

[[allow]]
what = "unread_input"
names = ["ing_user[40]", "ing_user[41]", "ing_user[42]", "ing_user[43]", "ing_user[44]", "ing_user[45]", "ing_user[46]", "ing_user[47]"]
reason = "egr_user[47:40] carries the verdict in place of the ingress sideband's bits 47:40, which the block never reads (interface, Ports)"
