# After detailed placement: setup repair on the final places

# Timing-driven placement buffers while the cells still crowd together, and
# the spreading that follows stretches what it built: the select of the
# frame buffers' capture registers ended as a chain of 25 inverters, 3.5 ns
# long (run r06). Setup is repaired once more on the legal places, with the
# latencies of flow/ideal_latency.tcl, and the cells are legalized again.
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] port_buffers.tcl]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
