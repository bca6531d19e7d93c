# Stops with an error when any signal or clock wire of the block has a segment above the named layer.
proc check_wire_layers {block max_layer_name} {
  set max_layer [[[$block getDataBase] getTech] findLayer $max_layer_name]
  if {$max_layer eq "NULL"} {
    error "wire layers: no layer $max_layer_name"
  }
  set max_level [$max_layer getRoutingLevel]
  set above {}
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr wires
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
        if {[[$decoder getLayer] getRoutingLevel] > $max_level} {
          lappend above [$net getName]
          break
        }
      }
    }
  }
  if {$wires == 0} {
    error "wire layers: no routed net in the block"
  }
  if {[llength $above]} {
    error "wire layers: [llength $above] nets have wires above $max_layer_name: [lrange $above 0 9]"
  }
  puts "wire layers: $wires routed nets, none above $max_layer_name"
}
