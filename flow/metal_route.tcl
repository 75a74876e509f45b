# the held design: only the changed nets and branches are regular nets
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_HELD_DEF)
set_thread_count $::env(METAL_THREADS)

# the change stays below the frozen layers
set bottom $::env(METAL_ROUTE_BOTTOM)
set top $::env(METAL_ROUTE_TOP)
set_routing_layers -signal $bottom-$top -clock $bottom-$top
set_global_routing_layer_adjustment $bottom-$top 0.1
global_route -verbose -congestion_iterations 30

detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(METAL_ROUTE_DRC) -droute_end_iter 64 -verbose 1
write_def $::env(METAL_ROUTED_DEF)
