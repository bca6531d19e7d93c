# Insertion delay of each clock and the offset of the registers at the top's ports and at the
# partition links, written to $clock_report in a session whose tree is built and timed.
set output [open $clock_report w]
set file [open $::env(TOP_DIR)/urc_part_insertion.txt]
set insertion [dict create {*}[read $file]]
close $file

# arrival of every top register, by instance
set arrival {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict set arrival [get_full_name [$pin instance]] $corners
  }
  foreach corner {slow fast} {
    set times [lmap corners [dict values $pins] {expr {[dict get $corners $corner] * 1e12}}]
    set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $output [format "%s %s: insertion delay %.1f ps mean over %d registers, %.1f to %.1f ps" $clock $corner \
      $mean($clock,$corner) [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

proc registers {paths side} {
  set found {}
  foreach path $paths {
    set pin [get_property $path $side]
    if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
      continue
    }
    lappend found [get_full_name $inst]
  }
  return [lsort -unique $found]
}

proc offsets {names reference corner} {
  global arrival
  set offsets {}
  foreach name $names {
    if {[dict exists $arrival $name]} {
      lappend offsets [expr {[dict get $arrival $name $corner] * 1e12 - $reference}]
    }
  }
  return $offsets
}

proc spread {label names reference corner} {
  global output
  set offsets [offsets $names $reference $corner]
  if {![llength $offsets]} {
    puts $output "$label $corner: no registers found"
    return
  }
  puts $output [format "%s %s: %d registers, %+.1f to %+.1f ps from %.1f ps" $label $corner [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $reference]
}

# registers at the top's ports, against their clock's mean
set port_groups [dict create \
  clk_core {{uplane_tvalid uplane_tdata[*] uplane_tkeep[*] uplane_tlast dm_ready} {uplane_tready dm_valid dm_data[*] dm_cell[*] dm_symbol[*] dm_sc[*] dm_last}} \
  clk_fab {{ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} {ahb_hrdata[*] ahb_hreadyout ahb_hresp}}]
dict for {clock ports} $port_groups {
  lassign $ports inputs outputs
  set names [concat \
    [registers [find_timing_paths -from [get_ports $inputs] -group_path_count 5000 -endpoint_path_count 1] endpoint] \
    [registers [find_timing_paths -to [get_ports $outputs] -group_path_count 5000 -endpoint_path_count 1] startpoint]]
  foreach corner {slow fast} {
    spread "$clock port registers" [lsort -unique $names] $mean($clock,$corner) $corner
  }
}

# The top's side of each partition link, against the partition pin's arrival plus the partition's own
# insertion delay, which is where the partition's port registers are clocked.
foreach inst [get_cells -filter "ref_name == urc_part"] {
  set name [get_full_name $inst]
  set inputs [get_pins [lmap pin {ul_valid ul_last ul_data[*] re_ready cfg_valid cfg_data[*]} {string cat $name/ $pin}]]
  set outputs [get_pins [lmap pin {ul_ready re_valid re_last re_data[*] re_symbol[*] re_sc[*] cfg_ready cfg_rvalid cfg_rdata[*]} {string cat $name/ $pin}]]
  set names [concat \
    [registers [find_timing_paths -to $inputs -group_path_count 5000 -endpoint_path_count 1] startpoint] \
    [registers [find_timing_paths -through $outputs -group_path_count 5000 -endpoint_path_count 1] endpoint]]
  set clock_pin [get_pins $name/clk_core]
  set pin_arrival [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1] clk_core]
  foreach corner {slow fast} {
    set pin_time [expr {[dict get $pin_arrival $corner] * 1e12}]
    set reference [expr {$pin_time + [dict get $insertion $corner]}]
    puts $output [format "%s %s: clock pin %.1f ps, partition registers %.1f ps, top registers %+.1f ps from the mean" \
      $name $corner $pin_time $reference [expr {$mean(clk_core,$corner) - $reference}]]
    spread "$name link registers" [lsort -unique $names] $reference $corner
  }
}
close $output
