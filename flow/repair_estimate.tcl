# Global-route estimate of a repair round's database, in a session of its
# own (flow/repair_rounds.tcl)
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ESTIMATE_DB)
source $flow/parasitics.tcl

set signal_layers $::env(SIGNAL_LAYERS)
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock M4-[lindex $signal_layers end]
set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers end] $::env(ROUTE_ADJUSTMENT)
if {[info exists ::env(ROUTE_ADJUSTMENT_UPPER)]} {
  set_global_routing_layer_adjustment M6-[lindex $signal_layers end] $::env(ROUTE_ADJUSTMENT_UPPER)
}
if {[info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set congestion_args {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
  set congestion_args -allow_congestion
}
if {[catch {global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) {*}$congestion_args} message]} {
  fail "global route: $message"
}
estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
