include = "signoff/urc_part.limits.toml"
design = "designs/urc_part_eco_b.json"

[files]
synth = "build/eco_b/urc_part/1_synth.v"
odb = "build/eco_b/urc_part/6_final.odb"
gds = "build/eco_b/urc_part/6_final.gds"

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

# Revision B against the base's routed partition. The power grid is not listed, because its layers also
# carry the rerouted signal wires, and the grid and ir checks judge it; the eco writes no special wire.
[frozen]
start = "build/urc_part/6_final.odb"
keep = ["ports", "outline", "pins", "pin_order", "placement", "clock_tree"]
except = [
  "u_regs.threshold_field*",
  "u_regs.skip_threshold*",
  "u_regs.threshold_pending*",
  "u_regs.last_take_slot*",
  "u_regs.last_take_frame*",
  "u_sequencer.switch_ready*",
  "u_sequencer._7565_",
  "u_sequencer._7564_",
  "u_sequencer._7551_",
  "u_sequencer._7550_",
  "u_sequencer._7549_",
  "u_sequencer._7548_",
  "u_sequencer._7544_",
  "u_sequencer._7541_",
  "u_sequencer._7540_",
  "u_sequencer._7497_",
  "u_sequencer._7496_",
  "u_sequencer._7494_",
  "u_sequencer._7493_",
  "u_sequencer._7491_",
  "u_sequencer._7489_",
]
reason = "the 31 registers of the threshold join existing ungated clock leaves; the other names are base gates in the cones of changed registers (the sequencer's take logic) that drive nothing once those registers take the new logic"

[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 300.0
