source flow/settings.tcl
source flow/open.tcl
source flow/eco_settings.tcl

# Scratch session: every wire that the ECO keeps is a special net here, so the router takes it as
# fixed and routes only the nets that have none.
read_physical_libraries
read_def $::env(ECO_SCRATCH_IN)
set_thread_count $::threads

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $::env(ECO_SCRATCH_DRC) -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
write_def $::env(ECO_SCRATCH_OUT)
