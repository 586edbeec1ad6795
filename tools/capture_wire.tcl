# least length of each lane's capture wire, lane 0 first
foreach net $capture_wire_nets length $::env(CAPTURE_WIRE) {
  set_net_routing -layers $::env(CAPTURE_LAYERS) -min_length $length $net
}
