# ============================================================================
# route_layers.tcl  Global routing capacity by layer
# ============================================================================

# The floorplan's 0.25 on every layer left M2 and M3, where every cell pin is
# reached, as full as the layers above: in run S08 global routing used M2 to
# M6 at 52, 63, 45, 44 and 24%, and detailed routing stalled on M2 and M3
# violations where the drain crossbar meets the banks' read data. These
# figures move global routes from the pin layers up to M4 to M6 and keep each
# direction's total capacity: horizontal M2, M4, M6 at 0.55, 0.85, 0.9 of
# their tracks (2.30 against 2.25), vertical M3, M5 at 0.65, 0.9 (1.55
# against 1.5). They are set here, at global routing, and not at the
# floorplan, because the placer's routability mode reads them too. The
# database keeps them for the ECO rounds' incremental routing.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
