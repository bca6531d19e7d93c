include = "signoff/urc_top.limits.toml"
design = "designs/urc_top.json"

[vars]
views = "build/urc_top"

[files]
synth = "build/urc_top/1_synth.v"
odb = "build/urc_top/6_final.odb"
gds = "build/urc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/urc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urc_top_shift.sdc"]

[[macro]]
name = "urc_part"
lef = "$views/urc_part.lef"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_fabric_*"]
reason = "the fabric flops lead one scan chain, and a lockup latch on clk_fab hands that chain to the core flops"
