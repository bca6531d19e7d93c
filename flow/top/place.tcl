set input_db 3_2_scan.odb
source flow/top/load.tcl

# The channel between the columns is kept for the clock, reset, test and scan wires, so the repeaters of
# the feeds that pass it on M7 over the west column are placed in the horizontal channels instead.
set block [ord::get_db_block]
set column_blockages {}
foreach part [$block getInsts] {
  set box [$part getBBox]
  if {![[$part getMaster] isBlock] || [$box xMin] == [[$block getDieArea] xMin]} {
    continue
  }
  foreach other [$block getInsts] {
    set west [$other getBBox]
    if {[[$other getMaster] isBlock] && [$west xMin] == [[$block getDieArea] xMin] && [$west yMin] == [$box yMin]} {
      lappend column_blockages [odb::dbBlockage_create $block [$west xMax] [$box yMin] [$box xMin] [$box yMax]]
    }
  }
}

# ports and electrical repair, with the test pins free
estimate_parasitics -placement
buffer_ports
repair_design

# Cells that the placer or repair left over a partition are moved to the nearest channel rows, which can
# lie half a partition's height away.
detailed_placement -max_displacement {30 100}

# legalization lengthens some wires, so their slew is repaired again
estimate_parasitics -placement
repair_design

# setup at the slow corner with the test pins held, as sign-off times them
# Setup is repaired to 20 ps beyond the uncertainty, which the clock tree's skew and the routed wires will take.
read_sdc $::env(TOP_FUNC_SDC)
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10

# slew after timing repair, with the test pins free again, in two passes because legalization moves some
# of the new repeaters to the channels
read_sdc $::env(TOP_FLOW_SDC)
foreach pass {1 2} {
  estimate_parasitics -placement
  repair_design
  detailed_placement -max_displacement {30 100}
}

# the blockages steered the placer only, and the channel's own taps and end caps lie under them
foreach blockage $column_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

write_db $::env(TOP_DIR)/3_place.odb
