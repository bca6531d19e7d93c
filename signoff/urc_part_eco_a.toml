include = "signoff/urc_part.limits.toml"
design = "designs/urc_part_eco_a.json"

[files]
synth = "build/eco_a/urc_part/1_synth.v"
odb = "build/eco_a/urc_part/6_final.odb"
gds = "build/eco_a/urc_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/urc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urc_part_shift.sdc"]

# partition budgets of the specification (Partition ports)
[[timing.port]]
name = ["ul_*", "re_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.56]

# the lockup latch opens on the falling edge, so scan_out leaves half a cycle early
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan_out leaves early in the low phase because its lockup latches are clocked at the root, ahead of
# the tree. Each latch still closes before the last flop of its chain launches again.
[[timing.offset]]
name = ["scan_lockup_*"]
reason = "lockup latches clocked at the root, ahead of the tree, so that scan_out leaves early in the low phase"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the chains end on lockup latches, so hold between partitions does not depend on their insertion delays"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# the raw reset clears only the two stages of the reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_core_n is asserted asynchronously and released through the two-stage synchronizer in clk_core"

# Revision A against the base's routed partition. The power grid is not listed, because its layers also carry the rerouted signal wires, and the grid and
# ir checks judge it; the eco writes no special wire.
[frozen]
start = "build/urc_part/6_final.odb"
keep = ["ports", "outline", "pins", "pin_order", "placement", "clock_tree"]
except = [
  "u_weight_apply._12440_",
  "u_weight_apply._12439_",
  "u_weight_apply._12441_",
  "u_weight_apply._12444_",
  "u_weight_apply._12443_",
  "u_weight_apply._12446_",
  "u_weight_apply._12448_",
  "u_weight_apply._12450_",
  "u_weight_apply._12452_",
  "u_weight_apply._12454_",
  "u_weight_apply._12456_",
  "u_weight_apply._13486_",
  "u_weight_apply._12429_",
  "u_weight_apply._12432_",
  "u_weight_apply._12431_",
  "u_weight_apply._12433_",
  "u_weight_apply._12436_",
  "u_weight_apply._12435_",
  "u_weight_apply._12437_",
  "u_weight_apply._12458_",
  "u_weight_apply.place10513",
  "u_weight_apply._12426_",
  "u_weight_apply._12423_",
  "u_weight_apply._12422_",
  "u_weight_apply._12419_",
  "u_weight_apply._12418_",
  "u_weight_apply._12417_",
  "u_weight_apply._12416_",
  "u_weight_apply._12484_",
  "u_weight_apply._12483_",
  "u_weight_apply._12486_",
  "u_weight_apply._12485_",
  "u_weight_apply._12488_",
  "u_weight_apply._12487_",
  "u_weight_apply._12490_",
  "u_weight_apply._12489_",
  "u_weight_apply._12492_",
  "u_weight_apply._12491_",
  "u_weight_apply._12494_",
  "u_weight_apply._12493_",
  "u_weight_apply._12496_",
  "u_weight_apply._12495_",
  "u_weight_apply._12498_",
  "u_weight_apply._12497_",
  "u_weight_apply._12500_",
  "u_weight_apply._12499_",
  "u_weight_apply._12473_",
  "u_weight_apply._12472_",
  "u_weight_apply._12475_",
  "u_weight_apply._12474_",
  "u_weight_apply._12477_",
  "u_weight_apply._12476_",
  "u_weight_apply._12480_",
  "u_weight_apply._12479_",
  "u_weight_apply._12482_",
  "u_weight_apply._12481_",
  "u_weight_apply._12502_",
  "u_weight_apply._12501_",
  "u_weight_apply.place10512",
  "u_weight_apply._12469_",
  "u_weight_apply._12467_",
  "u_weight_apply._12466_",
  "u_weight_apply._12463_",
  "u_weight_apply._12461_",
  "u_weight_apply._12460_",
]
reason = "gates and buffers of the old rounding and saturation cone that drive nothing once the output registers take the new logic"

[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 300.0
