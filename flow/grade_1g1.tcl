# ==============================================================================
# grade_1g1.tcl - settings of the 1.1 GHz grade from release 1.3
# ==============================================================================

# ---- Timing repair -----------------------------------------------------------
# The tree is built with the buffers ahead of the stream gates, as in release
# 1.0, and they put the skid's main registers at 381.5 ps of insertion delay
# on sign-off's extraction, over the 380 ps limit (run S23). The ECO stage
# takes them out of the routed layout. A tree built without them put the
# mirror's registers at 384.6 ps (run L6), since the builder then balanced
# the load port's branch anew.
set eco_remove_stream_gate_buffers 1
