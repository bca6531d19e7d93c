set input_db 6_4_1_route_eco_gr.odb
source flow/top/load_corners.tcl
set_thread_count $::env(TOP_ROUTE_THREADS)
set block [ord::get_db_block]

# The route ECO's detailed route, in a session of its own: the layers are the ones that load_corners.tcl
# sets, M2 to M7, as in the flow's route stage, and the guides are the ECO's global route's.
set guide_file $top_dir/6_4_route_eco.guide
if {[file size $guide_file] == 0} {
  puts "route eco: nothing to route, the ECO's database is passed on"
  write_db $top_dir/6_4_route_eco.odb
  exit
}
read_guides $guide_file

# The router names the pin or net that stops it only in its log, so each attempt's log is kept and read.
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  set attempt_log $report_dir/6_4_route_attempt_$attempt.log
  set route [list detailed_route -output_drc $report_dir/6_4_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
  if {![catch {tee -file $attempt_log $route} message]} {
    break
  }

  # nets that the router names when it stops lose their wires too, and the route is tried again
  set stream [open $attempt_log]
  set text [join [lsearch -all -inline [split [read $stream] "\n"] {*ERROR*}] "\n"]
  close $stream
  set nets {}
  foreach {_ pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set cut [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    if {$inst ne "NULL"} {
      set term [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        lappend nets [$term getNet]
      }
    }
  }
  foreach {_ net_name} [regexp -all -inline {[Nn]et (\S+)} $text] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set named 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr named
    }
  }
  puts "route eco: detailed route stopped ($message), $named wires destroyed"
  if {$named == 0 || $attempt == 4} {
    error "route eco: detailed route failed: $message"
  }
}

# no wire may stand above the top's layers
source flow/top/wire_layers.tcl
check_wire_layers $block $::env(TOP_MAX_LAYER)
write_db $top_dir/6_4_route_eco.odb
