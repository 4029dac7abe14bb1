# ============================================================================
# floorplan_setup_m8.mk  Bad flow settings: signals routed up to M8
# ============================================================================
export MIN_ROUTING_LAYER            = M2
export MAX_ROUTING_LAYER            = M8
export FLOW_POWER_LAYERS            = M8 M9
