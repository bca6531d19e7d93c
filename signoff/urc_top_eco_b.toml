include = "signoff/urc_top.limits.toml"
design = "designs/urc_top_eco_b.json"

# Revision B changes the partition only. The top's database and netlist are the base's final top, copied
# by make eco-b-top-final, and its GDS is streamed again with the revision's partition.
[vars]
views = "build/eco_b/urc_top"

[files]
synth = "build/eco_b/urc_top/1_synth.v"
odb = "build/eco_b/urc_top/6_final.odb"
gds = "build/eco_b/urc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/urc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urc_top_shift.sdc"]

# Revision B's routed partition views, as eco/top.mk copied them. The levels check takes the
# partition's own sign-off run of revision B from its default folder, and that run must have judged this GDS.
[[macro]]
name = "urc_part"
lef = "$views/urc_part.lef"
gds = "$views/urc_part.gds"
lib = { slow = "$views/urc_part_slow.lib", typical = "$views/urc_part_typical.lib", fast = "$views/urc_part_fast.lib" }
report = "build/signoff/urc_part_eco_b/report.json"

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

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every register is a word, so the byte offset is unused, and a narrow access is refused on HSIZE alone; the slave treats sequential and non-sequential transfers alike"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "urc_part/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, chains and fabric lockup latches are added after synthesis; the chains drive the partitions' scan inputs, which a partition reads only while scan_en is high, as its own equivalence with scan_en held low shows"

# the resets clear only the two stages of their synchronizers, and the partitions synchronize the core reset again
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "rst_core_n is asserted asynchronously and released through the two-stage synchronizer in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset.stage1", "u_fab_reset.stage2"]
modes = ["func"]
reason = "rst_fab_n is asserted asynchronously and released through the two-stage synchronizer in clk_fab"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_part*.rst_core_n"]
modes = ["func"]
reason = "rst_core_n runs raw to every partition, which releases it through a two-stage synchronizer of its own, as the partition's own crossings check shows"

# AHB-Lite bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.u_core.acknowledge", "u_bridge.u_core.alive"]
reason = "the request and acknowledge flags and the core side's alive flag, each into a two-flop synchronizer. The core's synchronized reset gates alive, so that the fabric side sees a reset made while clk_core is stopped"
gated_by = ["u_core_reset.stage2"]

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
to = ["u_bridge.u_alive_sync.stage1"]
modes = ["func"]
reason = "the core's synchronized reset, asserted asynchronously with rst_core_n, gates the core side's alive flag into the fabric side's two-flop synchronizer, so that an AHB-Lite access made while clk_core is stopped and the core reset is asserted ends with ERROR"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_address", "u_bridge.hold_write", "u_bridge.hold_wdata", "u_bridge.u_core.rdata"]
reason = "held from the request until the acknowledge, and the read word from the acknowledge until the fabric side takes it"

# Feed points of the bump array on the M9 straps, written by flow/top/bumps.py from the grid. Each rail has a
# bump of 16 um on every other M9 strap of its own, 43.2 um apart, and the rails' rows are offset by half that.
[power]
sources.VDD = [
  ["M9", 50.400, 22.540],
  ["M9", 50.400, 28.540],
  ["M9", 50.400, 34.540],
  ["M9", 50.400, 65.740],
  ["M9", 50.400, 71.740],
  ["M9", 50.400, 77.740],
  ["M9", 50.400, 108.940],
  ["M9", 50.400, 114.940],
  ["M9", 50.400, 120.940],
  ["M9", 50.400, 152.140],
  ["M9", 50.400, 158.140],
  ["M9", 50.400, 164.140],
  ["M9", 50.400, 195.340],
  ["M9", 50.400, 201.340],
  ["M9", 50.400, 207.340],
  ["M9", 50.400, 238.540],
  ["M9", 50.400, 244.540],
  ["M9", 50.400, 250.540],
  ["M9", 50.400, 281.740],
  ["M9", 50.400, 287.740],
  ["M9", 50.400, 293.740],
  ["M9", 50.400, 324.940],
  ["M9", 50.400, 330.940],
  ["M9", 50.400, 336.940],
  ["M9", 50.400, 368.140],
  ["M9", 50.400, 374.140],
  ["M9", 50.400, 380.140],
  ["M9", 50.400, 411.340],
  ["M9", 50.400, 417.340],
  ["M9", 50.400, 423.340],
  ["M9", 50.400, 454.540],
  ["M9", 50.400, 460.540],
  ["M9", 50.400, 466.540],
  ["M9", 50.400, 497.740],
  ["M9", 50.400, 503.740],
  ["M9", 50.400, 509.740],
  ["M9", 50.400, 540.940],
  ["M9", 50.400, 546.940],
  ["M9", 50.400, 552.940],
  ["M9", 50.400, 584.140],
  ["M9", 50.400, 590.140],
  ["M9", 50.400, 596.140],
  ["M9", 50.400, 627.340],
  ["M9", 50.400, 633.340],
  ["M9", 50.400, 639.340],
  ["M9", 50.400, 670.540],
  ["M9", 50.400, 676.540],
  ["M9", 50.400, 682.540],
  ["M9", 50.400, 713.740],
  ["M9", 50.400, 719.740],
  ["M9", 50.400, 725.740],
  ["M9", 50.400, 756.940],
  ["M9", 50.400, 762.940],
  ["M9", 50.400, 768.940],
  ["M9", 50.400, 800.140],
  ["M9", 50.400, 806.140],
  ["M9", 50.400, 812.140],
  ["M9", 50.400, 843.340],
  ["M9", 50.400, 849.340],
  ["M9", 50.400, 855.340],
  ["M9", 50.400, 886.540],
  ["M9", 50.400, 892.540],
  ["M9", 50.400, 898.540],
  ["M9", 50.400, 929.740],
  ["M9", 50.400, 935.740],
  ["M9", 50.400, 941.740],
  ["M9", 50.400, 972.940],
  ["M9", 50.400, 978.940],
  ["M9", 50.400, 984.940],
  ["M9", 50.400, 1016.140],
  ["M9", 50.400, 1022.140],
  ["M9", 50.400, 1028.140],
  ["M9", 50.400, 1059.340],
  ["M9", 50.400, 1065.340],
  ["M9", 50.400, 1071.340],
  ["M9", 50.400, 1102.540],
  ["M9", 50.400, 1108.540],
  ["M9", 50.400, 1114.540],
  ["M9", 93.600, 22.540],
  ["M9", 93.600, 28.540],
  ["M9", 93.600, 34.540],
  ["M9", 93.600, 65.740],
  ["M9", 93.600, 71.740],
  ["M9", 93.600, 77.740],
  ["M9", 93.600, 108.940],
  ["M9", 93.600, 114.940],
  ["M9", 93.600, 120.940],
  ["M9", 93.600, 152.140],
  ["M9", 93.600, 158.140],
  ["M9", 93.600, 164.140],
  ["M9", 93.600, 195.340],
  ["M9", 93.600, 201.340],
  ["M9", 93.600, 207.340],
  ["M9", 93.600, 238.540],
  ["M9", 93.600, 244.540],
  ["M9", 93.600, 250.540],
  ["M9", 93.600, 281.740],
  ["M9", 93.600, 287.740],
  ["M9", 93.600, 293.740],
  ["M9", 93.600, 324.940],
  ["M9", 93.600, 330.940],
  ["M9", 93.600, 336.940],
  ["M9", 93.600, 368.140],
  ["M9", 93.600, 374.140],
  ["M9", 93.600, 380.140],
  ["M9", 93.600, 411.340],
  ["M9", 93.600, 417.340],
  ["M9", 93.600, 423.340],
  ["M9", 93.600, 454.540],
  ["M9", 93.600, 460.540],
  ["M9", 93.600, 466.540],
  ["M9", 93.600, 497.740],
  ["M9", 93.600, 503.740],
  ["M9", 93.600, 509.740],
  ["M9", 93.600, 540.940],
  ["M9", 93.600, 546.940],
  ["M9", 93.600, 552.940],
  ["M9", 93.600, 584.140],
  ["M9", 93.600, 590.140],
  ["M9", 93.600, 596.140],
  ["M9", 93.600, 627.340],
  ["M9", 93.600, 633.340],
  ["M9", 93.600, 639.340],
  ["M9", 93.600, 670.540],
  ["M9", 93.600, 676.540],
  ["M9", 93.600, 682.540],
  ["M9", 93.600, 713.740],
  ["M9", 93.600, 719.740],
  ["M9", 93.600, 725.740],
  ["M9", 93.600, 756.940],
  ["M9", 93.600, 762.940],
  ["M9", 93.600, 768.940],
  ["M9", 93.600, 800.140],
  ["M9", 93.600, 806.140],
  ["M9", 93.600, 812.140],
  ["M9", 93.600, 843.340],
  ["M9", 93.600, 849.340],
  ["M9", 93.600, 855.340],
  ["M9", 93.600, 886.540],
  ["M9", 93.600, 892.540],
  ["M9", 93.600, 898.540],
  ["M9", 93.600, 929.740],
  ["M9", 93.600, 935.740],
  ["M9", 93.600, 941.740],
  ["M9", 93.600, 972.940],
  ["M9", 93.600, 978.940],
  ["M9", 93.600, 984.940],
  ["M9", 93.600, 1016.140],
  ["M9", 93.600, 1022.140],
  ["M9", 93.600, 1028.140],
  ["M9", 93.600, 1059.340],
  ["M9", 93.600, 1065.340],
  ["M9", 93.600, 1071.340],
  ["M9", 93.600, 1102.540],
  ["M9", 93.600, 1108.540],
  ["M9", 93.600, 1114.540],
  ["M9", 136.800, 22.540],
  ["M9", 136.800, 28.540],
  ["M9", 136.800, 34.540],
  ["M9", 136.800, 65.740],
  ["M9", 136.800, 71.740],
  ["M9", 136.800, 77.740],
  ["M9", 136.800, 108.940],
  ["M9", 136.800, 114.940],
  ["M9", 136.800, 120.940],
  ["M9", 136.800, 152.140],
  ["M9", 136.800, 158.140],
  ["M9", 136.800, 164.140],
  ["M9", 136.800, 195.340],
  ["M9", 136.800, 201.340],
  ["M9", 136.800, 207.340],
  ["M9", 136.800, 238.540],
  ["M9", 136.800, 244.540],
  ["M9", 136.800, 250.540],
  ["M9", 136.800, 281.740],
  ["M9", 136.800, 287.740],
  ["M9", 136.800, 293.740],
  ["M9", 136.800, 324.940],
  ["M9", 136.800, 330.940],
  ["M9", 136.800, 336.940],
  ["M9", 136.800, 368.140],
  ["M9", 136.800, 374.140],
  ["M9", 136.800, 380.140],
  ["M9", 136.800, 411.340],
  ["M9", 136.800, 417.340],
  ["M9", 136.800, 423.340],
  ["M9", 136.800, 454.540],
  ["M9", 136.800, 460.540],
  ["M9", 136.800, 466.540],
  ["M9", 136.800, 497.740],
  ["M9", 136.800, 503.740],
  ["M9", 136.800, 509.740],
  ["M9", 136.800, 540.940],
  ["M9", 136.800, 546.940],
  ["M9", 136.800, 552.940],
  ["M9", 136.800, 584.140],
  ["M9", 136.800, 590.140],
  ["M9", 136.800, 596.140],
  ["M9", 136.800, 627.340],
  ["M9", 136.800, 633.340],
  ["M9", 136.800, 639.340],
  ["M9", 136.800, 670.540],
  ["M9", 136.800, 676.540],
  ["M9", 136.800, 682.540],
  ["M9", 136.800, 713.740],
  ["M9", 136.800, 719.740],
  ["M9", 136.800, 725.740],
  ["M9", 136.800, 756.940],
  ["M9", 136.800, 762.940],
  ["M9", 136.800, 768.940],
  ["M9", 136.800, 800.140],
  ["M9", 136.800, 806.140],
  ["M9", 136.800, 812.140],
  ["M9", 136.800, 843.340],
  ["M9", 136.800, 849.340],
  ["M9", 136.800, 855.340],
  ["M9", 136.800, 886.540],
  ["M9", 136.800, 892.540],
  ["M9", 136.800, 898.540],
  ["M9", 136.800, 929.740],
  ["M9", 136.800, 935.740],
  ["M9", 136.800, 941.740],
  ["M9", 136.800, 972.940],
  ["M9", 136.800, 978.940],
  ["M9", 136.800, 984.940],
  ["M9", 136.800, 1016.140],
  ["M9", 136.800, 1022.140],
  ["M9", 136.800, 1028.140],
  ["M9", 136.800, 1059.340],
  ["M9", 136.800, 1065.340],
  ["M9", 136.800, 1071.340],
  ["M9", 136.800, 1102.540],
  ["M9", 136.800, 1108.540],
  ["M9", 136.800, 1114.540],
  ["M9", 180.000, 22.540],
  ["M9", 180.000, 28.540],
  ["M9", 180.000, 34.540],
  ["M9", 180.000, 65.740],
  ["M9", 180.000, 71.740],
  ["M9", 180.000, 77.740],
  ["M9", 180.000, 108.940],
  ["M9", 180.000, 114.940],
  ["M9", 180.000, 120.940],
  ["M9", 180.000, 152.140],
  ["M9", 180.000, 158.140],
  ["M9", 180.000, 164.140],
  ["M9", 180.000, 195.340],
  ["M9", 180.000, 201.340],
  ["M9", 180.000, 207.340],
  ["M9", 180.000, 238.540],
  ["M9", 180.000, 244.540],
  ["M9", 180.000, 250.540],
  ["M9", 180.000, 281.740],
  ["M9", 180.000, 287.740],
  ["M9", 180.000, 293.740],
  ["M9", 180.000, 324.940],
  ["M9", 180.000, 330.940],
  ["M9", 180.000, 336.940],
  ["M9", 180.000, 368.140],
  ["M9", 180.000, 374.140],
  ["M9", 180.000, 380.140],
  ["M9", 180.000, 411.340],
  ["M9", 180.000, 417.340],
  ["M9", 180.000, 423.340],
  ["M9", 180.000, 454.540],
  ["M9", 180.000, 460.540],
  ["M9", 180.000, 466.540],
  ["M9", 180.000, 497.740],
  ["M9", 180.000, 503.740],
  ["M9", 180.000, 509.740],
  ["M9", 180.000, 540.940],
  ["M9", 180.000, 546.940],
  ["M9", 180.000, 552.940],
  ["M9", 180.000, 584.140],
  ["M9", 180.000, 590.140],
  ["M9", 180.000, 596.140],
  ["M9", 180.000, 627.340],
  ["M9", 180.000, 633.340],
  ["M9", 180.000, 639.340],
  ["M9", 180.000, 670.540],
  ["M9", 180.000, 676.540],
  ["M9", 180.000, 682.540],
  ["M9", 180.000, 713.740],
  ["M9", 180.000, 719.740],
  ["M9", 180.000, 725.740],
  ["M9", 180.000, 756.940],
  ["M9", 180.000, 762.940],
  ["M9", 180.000, 768.940],
  ["M9", 180.000, 800.140],
  ["M9", 180.000, 806.140],
  ["M9", 180.000, 812.140],
  ["M9", 180.000, 843.340],
  ["M9", 180.000, 849.340],
  ["M9", 180.000, 855.340],
  ["M9", 180.000, 886.540],
  ["M9", 180.000, 892.540],
  ["M9", 180.000, 898.540],
  ["M9", 180.000, 929.740],
  ["M9", 180.000, 935.740],
  ["M9", 180.000, 941.740],
  ["M9", 180.000, 972.940],
  ["M9", 180.000, 978.940],
  ["M9", 180.000, 984.940],
  ["M9", 180.000, 1016.140],
  ["M9", 180.000, 1022.140],
  ["M9", 180.000, 1028.140],
  ["M9", 180.000, 1059.340],
  ["M9", 180.000, 1065.340],
  ["M9", 180.000, 1071.340],
  ["M9", 180.000, 1102.540],
  ["M9", 180.000, 1108.540],
  ["M9", 180.000, 1114.540],
  ["M9", 223.200, 22.540],
  ["M9", 223.200, 28.540],
  ["M9", 223.200, 34.540],
  ["M9", 223.200, 65.740],
  ["M9", 223.200, 71.740],
  ["M9", 223.200, 77.740],
  ["M9", 223.200, 108.940],
  ["M9", 223.200, 114.940],
  ["M9", 223.200, 120.940],
  ["M9", 223.200, 152.140],
  ["M9", 223.200, 158.140],
  ["M9", 223.200, 164.140],
  ["M9", 223.200, 195.340],
  ["M9", 223.200, 201.340],
  ["M9", 223.200, 207.340],
  ["M9", 223.200, 238.540],
  ["M9", 223.200, 244.540],
  ["M9", 223.200, 250.540],
  ["M9", 223.200, 281.740],
  ["M9", 223.200, 287.740],
  ["M9", 223.200, 293.740],
  ["M9", 223.200, 324.940],
  ["M9", 223.200, 330.940],
  ["M9", 223.200, 336.940],
  ["M9", 223.200, 368.140],
  ["M9", 223.200, 374.140],
  ["M9", 223.200, 380.140],
  ["M9", 223.200, 411.340],
  ["M9", 223.200, 417.340],
  ["M9", 223.200, 423.340],
  ["M9", 223.200, 454.540],
  ["M9", 223.200, 460.540],
  ["M9", 223.200, 466.540],
  ["M9", 223.200, 497.740],
  ["M9", 223.200, 503.740],
  ["M9", 223.200, 509.740],
  ["M9", 223.200, 540.940],
  ["M9", 223.200, 546.940],
  ["M9", 223.200, 552.940],
  ["M9", 223.200, 584.140],
  ["M9", 223.200, 590.140],
  ["M9", 223.200, 596.140],
  ["M9", 223.200, 627.340],
  ["M9", 223.200, 633.340],
  ["M9", 223.200, 639.340],
  ["M9", 223.200, 670.540],
  ["M9", 223.200, 676.540],
  ["M9", 223.200, 682.540],
  ["M9", 223.200, 713.740],
  ["M9", 223.200, 719.740],
  ["M9", 223.200, 725.740],
  ["M9", 223.200, 756.940],
  ["M9", 223.200, 762.940],
  ["M9", 223.200, 768.940],
  ["M9", 223.200, 800.140],
  ["M9", 223.200, 806.140],
  ["M9", 223.200, 812.140],
  ["M9", 223.200, 843.340],
  ["M9", 223.200, 849.340],
  ["M9", 223.200, 855.340],
  ["M9", 223.200, 886.540],
  ["M9", 223.200, 892.540],
  ["M9", 223.200, 898.540],
  ["M9", 223.200, 929.740],
  ["M9", 223.200, 935.740],
  ["M9", 223.200, 941.740],
  ["M9", 223.200, 972.940],
  ["M9", 223.200, 978.940],
  ["M9", 223.200, 984.940],
  ["M9", 223.200, 1016.140],
  ["M9", 223.200, 1022.140],
  ["M9", 223.200, 1028.140],
  ["M9", 223.200, 1059.340],
  ["M9", 223.200, 1065.340],
  ["M9", 223.200, 1071.340],
  ["M9", 223.200, 1102.540],
  ["M9", 223.200, 1108.540],
  ["M9", 223.200, 1114.540],
  ["M9", 266.400, 22.540],
  ["M9", 266.400, 28.540],
  ["M9", 266.400, 34.540],
  ["M9", 266.400, 65.740],
  ["M9", 266.400, 71.740],
  ["M9", 266.400, 77.740],
  ["M9", 266.400, 108.940],
  ["M9", 266.400, 114.940],
  ["M9", 266.400, 120.940],
  ["M9", 266.400, 152.140],
  ["M9", 266.400, 158.140],
  ["M9", 266.400, 164.140],
  ["M9", 266.400, 195.340],
  ["M9", 266.400, 201.340],
  ["M9", 266.400, 207.340],
  ["M9", 266.400, 238.540],
  ["M9", 266.400, 244.540],
  ["M9", 266.400, 250.540],
  ["M9", 266.400, 281.740],
  ["M9", 266.400, 287.740],
  ["M9", 266.400, 293.740],
  ["M9", 266.400, 324.940],
  ["M9", 266.400, 330.940],
  ["M9", 266.400, 336.940],
  ["M9", 266.400, 368.140],
  ["M9", 266.400, 374.140],
  ["M9", 266.400, 380.140],
  ["M9", 266.400, 411.340],
  ["M9", 266.400, 417.340],
  ["M9", 266.400, 423.340],
  ["M9", 266.400, 454.540],
  ["M9", 266.400, 460.540],
  ["M9", 266.400, 466.540],
  ["M9", 266.400, 497.740],
  ["M9", 266.400, 503.740],
  ["M9", 266.400, 509.740],
  ["M9", 266.400, 540.940],
  ["M9", 266.400, 546.940],
  ["M9", 266.400, 552.940],
  ["M9", 309.600, 22.540],
  ["M9", 309.600, 28.540],
  ["M9", 309.600, 34.540],
  ["M9", 309.600, 65.740],
  ["M9", 309.600, 71.740],
  ["M9", 309.600, 77.740],
  ["M9", 309.600, 108.940],
  ["M9", 309.600, 114.940],
  ["M9", 309.600, 120.940],
  ["M9", 309.600, 152.140],
  ["M9", 309.600, 158.140],
  ["M9", 309.600, 164.140],
  ["M9", 309.600, 195.340],
  ["M9", 309.600, 201.340],
  ["M9", 309.600, 207.340],
  ["M9", 309.600, 238.540],
  ["M9", 309.600, 244.540],
  ["M9", 309.600, 250.540],
  ["M9", 309.600, 281.740],
  ["M9", 309.600, 287.740],
  ["M9", 309.600, 293.740],
  ["M9", 309.600, 324.940],
  ["M9", 309.600, 330.940],
  ["M9", 309.600, 336.940],
  ["M9", 309.600, 368.140],
  ["M9", 309.600, 374.140],
  ["M9", 309.600, 380.140],
  ["M9", 309.600, 411.340],
  ["M9", 309.600, 417.340],
  ["M9", 309.600, 423.340],
  ["M9", 309.600, 454.540],
  ["M9", 309.600, 460.540],
  ["M9", 309.600, 466.540],
  ["M9", 309.600, 497.740],
  ["M9", 309.600, 503.740],
  ["M9", 309.600, 509.740],
  ["M9", 309.600, 540.940],
  ["M9", 309.600, 546.940],
  ["M9", 309.600, 552.940],
  ["M9", 352.800, 22.540],
  ["M9", 352.800, 28.540],
  ["M9", 352.800, 34.540],
  ["M9", 352.800, 65.740],
  ["M9", 352.800, 71.740],
  ["M9", 352.800, 77.740],
  ["M9", 352.800, 108.940],
  ["M9", 352.800, 114.940],
  ["M9", 352.800, 120.940],
  ["M9", 352.800, 152.140],
  ["M9", 352.800, 158.140],
  ["M9", 352.800, 164.140],
  ["M9", 352.800, 195.340],
  ["M9", 352.800, 201.340],
  ["M9", 352.800, 207.340],
  ["M9", 352.800, 238.540],
  ["M9", 352.800, 244.540],
  ["M9", 352.800, 250.540],
  ["M9", 352.800, 281.740],
  ["M9", 352.800, 287.740],
  ["M9", 352.800, 293.740],
  ["M9", 352.800, 324.940],
  ["M9", 352.800, 330.940],
  ["M9", 352.800, 336.940],
  ["M9", 352.800, 368.140],
  ["M9", 352.800, 374.140],
  ["M9", 352.800, 380.140],
  ["M9", 352.800, 411.340],
  ["M9", 352.800, 417.340],
  ["M9", 352.800, 423.340],
  ["M9", 352.800, 454.540],
  ["M9", 352.800, 460.540],
  ["M9", 352.800, 466.540],
  ["M9", 352.800, 497.740],
  ["M9", 352.800, 503.740],
  ["M9", 352.800, 509.740],
  ["M9", 352.800, 540.940],
  ["M9", 352.800, 546.940],
  ["M9", 352.800, 552.940],
  ["M9", 396.000, 22.540],
  ["M9", 396.000, 28.540],
  ["M9", 396.000, 34.540],
  ["M9", 396.000, 65.740],
  ["M9", 396.000, 71.740],
  ["M9", 396.000, 77.740],
  ["M9", 396.000, 108.940],
  ["M9", 396.000, 114.940],
  ["M9", 396.000, 120.940],
  ["M9", 396.000, 152.140],
  ["M9", 396.000, 158.140],
  ["M9", 396.000, 164.140],
  ["M9", 396.000, 195.340],
  ["M9", 396.000, 201.340],
  ["M9", 396.000, 207.340],
  ["M9", 396.000, 238.540],
  ["M9", 396.000, 244.540],
  ["M9", 396.000, 250.540],
  ["M9", 396.000, 281.740],
  ["M9", 396.000, 287.740],
  ["M9", 396.000, 293.740],
  ["M9", 396.000, 324.940],
  ["M9", 396.000, 330.940],
  ["M9", 396.000, 336.940],
  ["M9", 396.000, 368.140],
  ["M9", 396.000, 374.140],
  ["M9", 396.000, 380.140],
  ["M9", 396.000, 411.340],
  ["M9", 396.000, 417.340],
  ["M9", 396.000, 423.340],
  ["M9", 396.000, 454.540],
  ["M9", 396.000, 460.540],
  ["M9", 396.000, 466.540],
  ["M9", 396.000, 497.740],
  ["M9", 396.000, 503.740],
  ["M9", 396.000, 509.740],
  ["M9", 396.000, 540.940],
  ["M9", 396.000, 546.940],
  ["M9", 396.000, 552.940],
  ["M9", 439.200, 22.540],
  ["M9", 439.200, 28.540],
  ["M9", 439.200, 34.540],
  ["M9", 439.200, 65.740],
  ["M9", 439.200, 71.740],
  ["M9", 439.200, 77.740],
  ["M9", 439.200, 108.940],
  ["M9", 439.200, 114.940],
  ["M9", 439.200, 120.940],
  ["M9", 439.200, 152.140],
  ["M9", 439.200, 158.140],
  ["M9", 439.200, 164.140],
  ["M9", 439.200, 195.340],
  ["M9", 439.200, 201.340],
  ["M9", 439.200, 207.340],
  ["M9", 439.200, 238.540],
  ["M9", 439.200, 244.540],
  ["M9", 439.200, 250.540],
  ["M9", 439.200, 281.740],
  ["M9", 439.200, 287.740],
  ["M9", 439.200, 293.740],
  ["M9", 439.200, 324.940],
  ["M9", 439.200, 330.940],
  ["M9", 439.200, 336.940],
  ["M9", 439.200, 368.140],
  ["M9", 439.200, 374.140],
  ["M9", 439.200, 380.140],
  ["M9", 439.200, 411.340],
  ["M9", 439.200, 417.340],
  ["M9", 439.200, 423.340],
  ["M9", 439.200, 454.540],
  ["M9", 439.200, 460.540],
  ["M9", 439.200, 466.540],
  ["M9", 439.200, 497.740],
  ["M9", 439.200, 503.740],
  ["M9", 439.200, 509.740],
  ["M9", 439.200, 540.940],
  ["M9", 439.200, 546.940],
  ["M9", 439.200, 552.940],
]
sources.VSS = [
  ["M9", 25.600, 40.940],
  ["M9", 25.600, 46.940],
  ["M9", 25.600, 52.940],
  ["M9", 25.600, 84.140],
  ["M9", 25.600, 90.140],
  ["M9", 25.600, 96.140],
  ["M9", 25.600, 127.340],
  ["M9", 25.600, 133.340],
  ["M9", 25.600, 139.340],
  ["M9", 25.600, 170.540],
  ["M9", 25.600, 176.540],
  ["M9", 25.600, 182.540],
  ["M9", 25.600, 213.740],
  ["M9", 25.600, 219.740],
  ["M9", 25.600, 225.740],
  ["M9", 25.600, 256.940],
  ["M9", 25.600, 262.940],
  ["M9", 25.600, 268.940],
  ["M9", 25.600, 300.140],
  ["M9", 25.600, 306.140],
  ["M9", 25.600, 312.140],
  ["M9", 25.600, 343.340],
  ["M9", 25.600, 349.340],
  ["M9", 25.600, 355.340],
  ["M9", 25.600, 386.540],
  ["M9", 25.600, 392.540],
  ["M9", 25.600, 398.540],
  ["M9", 25.600, 429.740],
  ["M9", 25.600, 435.740],
  ["M9", 25.600, 441.740],
  ["M9", 25.600, 472.940],
  ["M9", 25.600, 478.940],
  ["M9", 25.600, 484.940],
  ["M9", 25.600, 516.140],
  ["M9", 25.600, 522.140],
  ["M9", 25.600, 528.140],
  ["M9", 25.600, 559.340],
  ["M9", 25.600, 565.340],
  ["M9", 25.600, 571.340],
  ["M9", 25.600, 602.540],
  ["M9", 25.600, 608.540],
  ["M9", 25.600, 614.540],
  ["M9", 25.600, 645.740],
  ["M9", 25.600, 651.740],
  ["M9", 25.600, 657.740],
  ["M9", 25.600, 688.940],
  ["M9", 25.600, 694.940],
  ["M9", 25.600, 700.940],
  ["M9", 25.600, 732.140],
  ["M9", 25.600, 738.140],
  ["M9", 25.600, 744.140],
  ["M9", 25.600, 775.340],
  ["M9", 25.600, 781.340],
  ["M9", 25.600, 787.340],
  ["M9", 25.600, 818.540],
  ["M9", 25.600, 824.540],
  ["M9", 25.600, 830.540],
  ["M9", 25.600, 861.740],
  ["M9", 25.600, 867.740],
  ["M9", 25.600, 873.740],
  ["M9", 25.600, 904.940],
  ["M9", 25.600, 910.940],
  ["M9", 25.600, 916.940],
  ["M9", 25.600, 948.140],
  ["M9", 25.600, 954.140],
  ["M9", 25.600, 960.140],
  ["M9", 25.600, 991.340],
  ["M9", 25.600, 997.340],
  ["M9", 25.600, 1003.340],
  ["M9", 25.600, 1034.540],
  ["M9", 25.600, 1040.540],
  ["M9", 25.600, 1046.540],
  ["M9", 25.600, 1077.740],
  ["M9", 25.600, 1083.740],
  ["M9", 25.600, 1089.740],
  ["M9", 25.600, 1120.940],
  ["M9", 25.600, 1126.940],
  ["M9", 68.800, 40.940],
  ["M9", 68.800, 46.940],
  ["M9", 68.800, 52.940],
  ["M9", 68.800, 84.140],
  ["M9", 68.800, 90.140],
  ["M9", 68.800, 96.140],
  ["M9", 68.800, 127.340],
  ["M9", 68.800, 133.340],
  ["M9", 68.800, 139.340],
  ["M9", 68.800, 170.540],
  ["M9", 68.800, 176.540],
  ["M9", 68.800, 182.540],
  ["M9", 68.800, 213.740],
  ["M9", 68.800, 219.740],
  ["M9", 68.800, 225.740],
  ["M9", 68.800, 256.940],
  ["M9", 68.800, 262.940],
  ["M9", 68.800, 268.940],
  ["M9", 68.800, 300.140],
  ["M9", 68.800, 306.140],
  ["M9", 68.800, 312.140],
  ["M9", 68.800, 343.340],
  ["M9", 68.800, 349.340],
  ["M9", 68.800, 355.340],
  ["M9", 68.800, 386.540],
  ["M9", 68.800, 392.540],
  ["M9", 68.800, 398.540],
  ["M9", 68.800, 429.740],
  ["M9", 68.800, 435.740],
  ["M9", 68.800, 441.740],
  ["M9", 68.800, 472.940],
  ["M9", 68.800, 478.940],
  ["M9", 68.800, 484.940],
  ["M9", 68.800, 516.140],
  ["M9", 68.800, 522.140],
  ["M9", 68.800, 528.140],
  ["M9", 68.800, 559.340],
  ["M9", 68.800, 565.340],
  ["M9", 68.800, 571.340],
  ["M9", 68.800, 602.540],
  ["M9", 68.800, 608.540],
  ["M9", 68.800, 614.540],
  ["M9", 68.800, 645.740],
  ["M9", 68.800, 651.740],
  ["M9", 68.800, 657.740],
  ["M9", 68.800, 688.940],
  ["M9", 68.800, 694.940],
  ["M9", 68.800, 700.940],
  ["M9", 68.800, 732.140],
  ["M9", 68.800, 738.140],
  ["M9", 68.800, 744.140],
  ["M9", 68.800, 775.340],
  ["M9", 68.800, 781.340],
  ["M9", 68.800, 787.340],
  ["M9", 68.800, 818.540],
  ["M9", 68.800, 824.540],
  ["M9", 68.800, 830.540],
  ["M9", 68.800, 861.740],
  ["M9", 68.800, 867.740],
  ["M9", 68.800, 873.740],
  ["M9", 68.800, 904.940],
  ["M9", 68.800, 910.940],
  ["M9", 68.800, 916.940],
  ["M9", 68.800, 948.140],
  ["M9", 68.800, 954.140],
  ["M9", 68.800, 960.140],
  ["M9", 68.800, 991.340],
  ["M9", 68.800, 997.340],
  ["M9", 68.800, 1003.340],
  ["M9", 68.800, 1034.540],
  ["M9", 68.800, 1040.540],
  ["M9", 68.800, 1046.540],
  ["M9", 68.800, 1077.740],
  ["M9", 68.800, 1083.740],
  ["M9", 68.800, 1089.740],
  ["M9", 68.800, 1120.940],
  ["M9", 68.800, 1126.940],
  ["M9", 112.000, 40.940],
  ["M9", 112.000, 46.940],
  ["M9", 112.000, 52.940],
  ["M9", 112.000, 84.140],
  ["M9", 112.000, 90.140],
  ["M9", 112.000, 96.140],
  ["M9", 112.000, 127.340],
  ["M9", 112.000, 133.340],
  ["M9", 112.000, 139.340],
  ["M9", 112.000, 170.540],
  ["M9", 112.000, 176.540],
  ["M9", 112.000, 182.540],
  ["M9", 112.000, 213.740],
  ["M9", 112.000, 219.740],
  ["M9", 112.000, 225.740],
  ["M9", 112.000, 256.940],
  ["M9", 112.000, 262.940],
  ["M9", 112.000, 268.940],
  ["M9", 112.000, 300.140],
  ["M9", 112.000, 306.140],
  ["M9", 112.000, 312.140],
  ["M9", 112.000, 343.340],
  ["M9", 112.000, 349.340],
  ["M9", 112.000, 355.340],
  ["M9", 112.000, 386.540],
  ["M9", 112.000, 392.540],
  ["M9", 112.000, 398.540],
  ["M9", 112.000, 429.740],
  ["M9", 112.000, 435.740],
  ["M9", 112.000, 441.740],
  ["M9", 112.000, 472.940],
  ["M9", 112.000, 478.940],
  ["M9", 112.000, 484.940],
  ["M9", 112.000, 516.140],
  ["M9", 112.000, 522.140],
  ["M9", 112.000, 528.140],
  ["M9", 112.000, 559.340],
  ["M9", 112.000, 565.340],
  ["M9", 112.000, 571.340],
  ["M9", 112.000, 602.540],
  ["M9", 112.000, 608.540],
  ["M9", 112.000, 614.540],
  ["M9", 112.000, 645.740],
  ["M9", 112.000, 651.740],
  ["M9", 112.000, 657.740],
  ["M9", 112.000, 688.940],
  ["M9", 112.000, 694.940],
  ["M9", 112.000, 700.940],
  ["M9", 112.000, 732.140],
  ["M9", 112.000, 738.140],
  ["M9", 112.000, 744.140],
  ["M9", 112.000, 775.340],
  ["M9", 112.000, 781.340],
  ["M9", 112.000, 787.340],
  ["M9", 112.000, 818.540],
  ["M9", 112.000, 824.540],
  ["M9", 112.000, 830.540],
  ["M9", 112.000, 861.740],
  ["M9", 112.000, 867.740],
  ["M9", 112.000, 873.740],
  ["M9", 112.000, 904.940],
  ["M9", 112.000, 910.940],
  ["M9", 112.000, 916.940],
  ["M9", 112.000, 948.140],
  ["M9", 112.000, 954.140],
  ["M9", 112.000, 960.140],
  ["M9", 112.000, 991.340],
  ["M9", 112.000, 997.340],
  ["M9", 112.000, 1003.340],
  ["M9", 112.000, 1034.540],
  ["M9", 112.000, 1040.540],
  ["M9", 112.000, 1046.540],
  ["M9", 112.000, 1077.740],
  ["M9", 112.000, 1083.740],
  ["M9", 112.000, 1089.740],
  ["M9", 112.000, 1120.940],
  ["M9", 112.000, 1126.940],
  ["M9", 155.200, 40.940],
  ["M9", 155.200, 46.940],
  ["M9", 155.200, 52.940],
  ["M9", 155.200, 84.140],
  ["M9", 155.200, 90.140],
  ["M9", 155.200, 96.140],
  ["M9", 155.200, 127.340],
  ["M9", 155.200, 133.340],
  ["M9", 155.200, 139.340],
  ["M9", 155.200, 170.540],
  ["M9", 155.200, 176.540],
  ["M9", 155.200, 182.540],
  ["M9", 155.200, 213.740],
  ["M9", 155.200, 219.740],
  ["M9", 155.200, 225.740],
  ["M9", 155.200, 256.940],
  ["M9", 155.200, 262.940],
  ["M9", 155.200, 268.940],
  ["M9", 155.200, 300.140],
  ["M9", 155.200, 306.140],
  ["M9", 155.200, 312.140],
  ["M9", 155.200, 343.340],
  ["M9", 155.200, 349.340],
  ["M9", 155.200, 355.340],
  ["M9", 155.200, 386.540],
  ["M9", 155.200, 392.540],
  ["M9", 155.200, 398.540],
  ["M9", 155.200, 429.740],
  ["M9", 155.200, 435.740],
  ["M9", 155.200, 441.740],
  ["M9", 155.200, 472.940],
  ["M9", 155.200, 478.940],
  ["M9", 155.200, 484.940],
  ["M9", 155.200, 516.140],
  ["M9", 155.200, 522.140],
  ["M9", 155.200, 528.140],
  ["M9", 155.200, 559.340],
  ["M9", 155.200, 565.340],
  ["M9", 155.200, 571.340],
  ["M9", 155.200, 602.540],
  ["M9", 155.200, 608.540],
  ["M9", 155.200, 614.540],
  ["M9", 155.200, 645.740],
  ["M9", 155.200, 651.740],
  ["M9", 155.200, 657.740],
  ["M9", 155.200, 688.940],
  ["M9", 155.200, 694.940],
  ["M9", 155.200, 700.940],
  ["M9", 155.200, 732.140],
  ["M9", 155.200, 738.140],
  ["M9", 155.200, 744.140],
  ["M9", 155.200, 775.340],
  ["M9", 155.200, 781.340],
  ["M9", 155.200, 787.340],
  ["M9", 155.200, 818.540],
  ["M9", 155.200, 824.540],
  ["M9", 155.200, 830.540],
  ["M9", 155.200, 861.740],
  ["M9", 155.200, 867.740],
  ["M9", 155.200, 873.740],
  ["M9", 155.200, 904.940],
  ["M9", 155.200, 910.940],
  ["M9", 155.200, 916.940],
  ["M9", 155.200, 948.140],
  ["M9", 155.200, 954.140],
  ["M9", 155.200, 960.140],
  ["M9", 155.200, 991.340],
  ["M9", 155.200, 997.340],
  ["M9", 155.200, 1003.340],
  ["M9", 155.200, 1034.540],
  ["M9", 155.200, 1040.540],
  ["M9", 155.200, 1046.540],
  ["M9", 155.200, 1077.740],
  ["M9", 155.200, 1083.740],
  ["M9", 155.200, 1089.740],
  ["M9", 155.200, 1120.940],
  ["M9", 155.200, 1126.940],
  ["M9", 198.400, 40.940],
  ["M9", 198.400, 46.940],
  ["M9", 198.400, 52.940],
  ["M9", 198.400, 84.140],
  ["M9", 198.400, 90.140],
  ["M9", 198.400, 96.140],
  ["M9", 198.400, 127.340],
  ["M9", 198.400, 133.340],
  ["M9", 198.400, 139.340],
  ["M9", 198.400, 170.540],
  ["M9", 198.400, 176.540],
  ["M9", 198.400, 182.540],
  ["M9", 198.400, 213.740],
  ["M9", 198.400, 219.740],
  ["M9", 198.400, 225.740],
  ["M9", 198.400, 256.940],
  ["M9", 198.400, 262.940],
  ["M9", 198.400, 268.940],
  ["M9", 198.400, 300.140],
  ["M9", 198.400, 306.140],
  ["M9", 198.400, 312.140],
  ["M9", 198.400, 343.340],
  ["M9", 198.400, 349.340],
  ["M9", 198.400, 355.340],
  ["M9", 198.400, 386.540],
  ["M9", 198.400, 392.540],
  ["M9", 198.400, 398.540],
  ["M9", 198.400, 429.740],
  ["M9", 198.400, 435.740],
  ["M9", 198.400, 441.740],
  ["M9", 198.400, 472.940],
  ["M9", 198.400, 478.940],
  ["M9", 198.400, 484.940],
  ["M9", 198.400, 516.140],
  ["M9", 198.400, 522.140],
  ["M9", 198.400, 528.140],
  ["M9", 198.400, 559.340],
  ["M9", 198.400, 565.340],
  ["M9", 198.400, 571.340],
  ["M9", 198.400, 602.540],
  ["M9", 198.400, 608.540],
  ["M9", 198.400, 614.540],
  ["M9", 198.400, 645.740],
  ["M9", 198.400, 651.740],
  ["M9", 198.400, 657.740],
  ["M9", 198.400, 688.940],
  ["M9", 198.400, 694.940],
  ["M9", 198.400, 700.940],
  ["M9", 198.400, 732.140],
  ["M9", 198.400, 738.140],
  ["M9", 198.400, 744.140],
  ["M9", 198.400, 775.340],
  ["M9", 198.400, 781.340],
  ["M9", 198.400, 787.340],
  ["M9", 198.400, 818.540],
  ["M9", 198.400, 824.540],
  ["M9", 198.400, 830.540],
  ["M9", 198.400, 861.740],
  ["M9", 198.400, 867.740],
  ["M9", 198.400, 873.740],
  ["M9", 198.400, 904.940],
  ["M9", 198.400, 910.940],
  ["M9", 198.400, 916.940],
  ["M9", 198.400, 948.140],
  ["M9", 198.400, 954.140],
  ["M9", 198.400, 960.140],
  ["M9", 198.400, 991.340],
  ["M9", 198.400, 997.340],
  ["M9", 198.400, 1003.340],
  ["M9", 198.400, 1034.540],
  ["M9", 198.400, 1040.540],
  ["M9", 198.400, 1046.540],
  ["M9", 198.400, 1077.740],
  ["M9", 198.400, 1083.740],
  ["M9", 198.400, 1089.740],
  ["M9", 198.400, 1120.940],
  ["M9", 198.400, 1126.940],
  ["M9", 241.600, 40.940],
  ["M9", 241.600, 46.940],
  ["M9", 241.600, 52.940],
  ["M9", 241.600, 84.140],
  ["M9", 241.600, 90.140],
  ["M9", 241.600, 96.140],
  ["M9", 241.600, 127.340],
  ["M9", 241.600, 133.340],
  ["M9", 241.600, 139.340],
  ["M9", 241.600, 170.540],
  ["M9", 241.600, 176.540],
  ["M9", 241.600, 182.540],
  ["M9", 241.600, 213.740],
  ["M9", 241.600, 219.740],
  ["M9", 241.600, 225.740],
  ["M9", 241.600, 256.940],
  ["M9", 241.600, 262.940],
  ["M9", 241.600, 268.940],
  ["M9", 241.600, 300.140],
  ["M9", 241.600, 306.140],
  ["M9", 241.600, 312.140],
  ["M9", 241.600, 343.340],
  ["M9", 241.600, 349.340],
  ["M9", 241.600, 355.340],
  ["M9", 241.600, 386.540],
  ["M9", 241.600, 392.540],
  ["M9", 241.600, 398.540],
  ["M9", 241.600, 429.740],
  ["M9", 241.600, 435.740],
  ["M9", 241.600, 441.740],
  ["M9", 241.600, 472.940],
  ["M9", 241.600, 478.940],
  ["M9", 241.600, 484.940],
  ["M9", 241.600, 516.140],
  ["M9", 241.600, 522.140],
  ["M9", 241.600, 528.140],
  ["M9", 241.600, 559.340],
  ["M9", 241.600, 565.340],
  ["M9", 284.800, 40.940],
  ["M9", 284.800, 46.940],
  ["M9", 284.800, 52.940],
  ["M9", 284.800, 84.140],
  ["M9", 284.800, 90.140],
  ["M9", 284.800, 96.140],
  ["M9", 284.800, 127.340],
  ["M9", 284.800, 133.340],
  ["M9", 284.800, 139.340],
  ["M9", 284.800, 170.540],
  ["M9", 284.800, 176.540],
  ["M9", 284.800, 182.540],
  ["M9", 284.800, 213.740],
  ["M9", 284.800, 219.740],
  ["M9", 284.800, 225.740],
  ["M9", 284.800, 256.940],
  ["M9", 284.800, 262.940],
  ["M9", 284.800, 268.940],
  ["M9", 284.800, 300.140],
  ["M9", 284.800, 306.140],
  ["M9", 284.800, 312.140],
  ["M9", 284.800, 343.340],
  ["M9", 284.800, 349.340],
  ["M9", 284.800, 355.340],
  ["M9", 284.800, 386.540],
  ["M9", 284.800, 392.540],
  ["M9", 284.800, 398.540],
  ["M9", 284.800, 429.740],
  ["M9", 284.800, 435.740],
  ["M9", 284.800, 441.740],
  ["M9", 284.800, 472.940],
  ["M9", 284.800, 478.940],
  ["M9", 284.800, 484.940],
  ["M9", 284.800, 516.140],
  ["M9", 284.800, 522.140],
  ["M9", 284.800, 528.140],
  ["M9", 284.800, 559.340],
  ["M9", 284.800, 565.340],
  ["M9", 328.000, 40.940],
  ["M9", 328.000, 46.940],
  ["M9", 328.000, 52.940],
  ["M9", 328.000, 84.140],
  ["M9", 328.000, 90.140],
  ["M9", 328.000, 96.140],
  ["M9", 328.000, 127.340],
  ["M9", 328.000, 133.340],
  ["M9", 328.000, 139.340],
  ["M9", 328.000, 170.540],
  ["M9", 328.000, 176.540],
  ["M9", 328.000, 182.540],
  ["M9", 328.000, 213.740],
  ["M9", 328.000, 219.740],
  ["M9", 328.000, 225.740],
  ["M9", 328.000, 256.940],
  ["M9", 328.000, 262.940],
  ["M9", 328.000, 268.940],
  ["M9", 328.000, 300.140],
  ["M9", 328.000, 306.140],
  ["M9", 328.000, 312.140],
  ["M9", 328.000, 343.340],
  ["M9", 328.000, 349.340],
  ["M9", 328.000, 355.340],
  ["M9", 328.000, 386.540],
  ["M9", 328.000, 392.540],
  ["M9", 328.000, 398.540],
  ["M9", 328.000, 429.740],
  ["M9", 328.000, 435.740],
  ["M9", 328.000, 441.740],
  ["M9", 328.000, 472.940],
  ["M9", 328.000, 478.940],
  ["M9", 328.000, 484.940],
  ["M9", 328.000, 516.140],
  ["M9", 328.000, 522.140],
  ["M9", 328.000, 528.140],
  ["M9", 328.000, 559.340],
  ["M9", 328.000, 565.340],
  ["M9", 371.200, 40.940],
  ["M9", 371.200, 46.940],
  ["M9", 371.200, 52.940],
  ["M9", 371.200, 84.140],
  ["M9", 371.200, 90.140],
  ["M9", 371.200, 96.140],
  ["M9", 371.200, 127.340],
  ["M9", 371.200, 133.340],
  ["M9", 371.200, 139.340],
  ["M9", 371.200, 170.540],
  ["M9", 371.200, 176.540],
  ["M9", 371.200, 182.540],
  ["M9", 371.200, 213.740],
  ["M9", 371.200, 219.740],
  ["M9", 371.200, 225.740],
  ["M9", 371.200, 256.940],
  ["M9", 371.200, 262.940],
  ["M9", 371.200, 268.940],
  ["M9", 371.200, 300.140],
  ["M9", 371.200, 306.140],
  ["M9", 371.200, 312.140],
  ["M9", 371.200, 343.340],
  ["M9", 371.200, 349.340],
  ["M9", 371.200, 355.340],
  ["M9", 371.200, 386.540],
  ["M9", 371.200, 392.540],
  ["M9", 371.200, 398.540],
  ["M9", 371.200, 429.740],
  ["M9", 371.200, 435.740],
  ["M9", 371.200, 441.740],
  ["M9", 371.200, 472.940],
  ["M9", 371.200, 478.940],
  ["M9", 371.200, 484.940],
  ["M9", 371.200, 516.140],
  ["M9", 371.200, 522.140],
  ["M9", 371.200, 528.140],
  ["M9", 371.200, 559.340],
  ["M9", 371.200, 565.340],
  ["M9", 414.400, 40.940],
  ["M9", 414.400, 46.940],
  ["M9", 414.400, 52.940],
  ["M9", 414.400, 84.140],
  ["M9", 414.400, 90.140],
  ["M9", 414.400, 96.140],
  ["M9", 414.400, 127.340],
  ["M9", 414.400, 133.340],
  ["M9", 414.400, 139.340],
  ["M9", 414.400, 170.540],
  ["M9", 414.400, 176.540],
  ["M9", 414.400, 182.540],
  ["M9", 414.400, 213.740],
  ["M9", 414.400, 219.740],
  ["M9", 414.400, 225.740],
  ["M9", 414.400, 256.940],
  ["M9", 414.400, 262.940],
  ["M9", 414.400, 268.940],
  ["M9", 414.400, 300.140],
  ["M9", 414.400, 306.140],
  ["M9", 414.400, 312.140],
  ["M9", 414.400, 343.340],
  ["M9", 414.400, 349.340],
  ["M9", 414.400, 355.340],
  ["M9", 414.400, 386.540],
  ["M9", 414.400, 392.540],
  ["M9", 414.400, 398.540],
  ["M9", 414.400, 429.740],
  ["M9", 414.400, 435.740],
  ["M9", 414.400, 441.740],
  ["M9", 414.400, 472.940],
  ["M9", 414.400, 478.940],
  ["M9", 414.400, 484.940],
  ["M9", 414.400, 516.140],
  ["M9", 414.400, 522.140],
  ["M9", 414.400, 528.140],
  ["M9", 414.400, 559.340],
  ["M9", 414.400, 565.340],
  ["M9", 457.600, 40.940],
  ["M9", 457.600, 46.940],
  ["M9", 457.600, 52.940],
  ["M9", 457.600, 84.140],
  ["M9", 457.600, 90.140],
  ["M9", 457.600, 96.140],
  ["M9", 457.600, 127.340],
  ["M9", 457.600, 133.340],
  ["M9", 457.600, 139.340],
  ["M9", 457.600, 170.540],
  ["M9", 457.600, 176.540],
  ["M9", 457.600, 182.540],
  ["M9", 457.600, 213.740],
  ["M9", 457.600, 219.740],
  ["M9", 457.600, 225.740],
  ["M9", 457.600, 256.940],
  ["M9", 457.600, 262.940],
  ["M9", 457.600, 268.940],
  ["M9", 457.600, 300.140],
  ["M9", 457.600, 306.140],
  ["M9", 457.600, 312.140],
  ["M9", 457.600, 343.340],
  ["M9", 457.600, 349.340],
  ["M9", 457.600, 355.340],
  ["M9", 457.600, 386.540],
  ["M9", 457.600, 392.540],
  ["M9", 457.600, 398.540],
  ["M9", 457.600, 429.740],
  ["M9", 457.600, 435.740],
  ["M9", 457.600, 441.740],
  ["M9", 457.600, 472.940],
  ["M9", 457.600, 478.940],
  ["M9", 457.600, 484.940],
  ["M9", 457.600, 516.140],
  ["M9", 457.600, 522.140],
  ["M9", 457.600, 528.140],
  ["M9", 457.600, 559.340],
  ["M9", 457.600, 565.340],
]

# The command byte waits in CORE_COMMAND only behind bytes still queued from an earlier write, and those
# two at most drain in about 12 core cycles, while the fabric-side handshake brings the next request no
# sooner than about 20 core cycles at any fabric clock from 0.9 to 10 ns; the else arm of this if is never
# taken at the specified clocks.
[[coverage.exclude]]
module = "urc_top_bridge_core"
text = ["if (byte_ready) begin"]
reason = "CORE_COMMAND never waits: the byte queue drains in about 12 core cycles and the next request arrives after about 20"

# Revision B against the base's final top, whose cells, wires, pins and clock tree it keeps.
[frozen]
start = "build/urc_top/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# the specification's limit at the top
[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 150.0
