set part_dir $::env(PART_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $part_dir/$::env(CHECK_DB)

# a name that matches nothing is an STA warning, which make rejects
read_sdc $::env(CHECK_SDC)

# Endpoints and supplies are judged in func only. With scan_en held at 1, OpenSTA passes no clock edge
# through a clock gate, so in shift every chain link after a gated register reads as unconstrained.
if {$::env(CHECK_SDC) ne $::env(FUNC_SDC)} {
  exit
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# globally placed cells reach no rail, so a legalized copy is checked and not saved
detailed_placement
check_power_grid -net VDD
check_power_grid -net VSS
