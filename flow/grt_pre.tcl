# PRE_GLOBAL_ROUTE_TCL: routing-layer adjustments for global route only.
#
# The platform derates every layer by 0.25 from the floorplan on. Run R05's global
# route put 49% of M2's resources to use against 30 to 37% on M3 and M4 (M5 at 3%),
# and detailed routing then spent most of its 2 h 14 min on M2 end-of-line
# violations (4,479 of 13,111 in its first pass). Derating M2 harder here moves
# horizontal wiring to M4 and M6. At 0.55 on M2 (60% of its tracks gone) the
# spread engine overflowed and global route needed extra passes. The placer keeps
# the platform's derating, so routability-driven placement does not inflate
# cells for it.

set dq_top_layer $::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$dq_top_layer 0.20
