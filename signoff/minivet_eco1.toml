# ----------------------------------------------------------------------
# minivet_eco1.toml  Sign-off configuration of the functional ECO
# ----------------------------------------------------------------------
# Release 1.2 is release 1.1's final database with the change of eco/
# taken in by the patch stage. The design file and the bench are those of
# the patched source copy; the planted faults patch that copy.
include = ["signoff/minivet_eco1.limits.toml", "signoff/minivet_common.toml"]
design  = "build/minivet_eco1/src/$design"

# design_judged.json leaves out the bench runs of the listed misses, for
# the checks that need every run to pass.
[vars]
stage  = "final"
design = "design.json"

[files]
synth = "build/minivet_eco1/synth/minivet.v"
def   = "build/minivet_eco1/$stage/minivet.def"
gds   = "build/minivet_eco1/final/minivet.gds"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
[power]
workload = "case=workload,case_dir=cases"

# ----------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------
[frozen]
start  = "build/minivet/final/minivet.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------
# A bench run is named after its plusargs, path values by their last
# part. Each fault names the run that catches it on release 1.1, or the
# run that took that run's cases in.
[[fault]]
patch = "build/minivet_eco1/faults/pipeline_on_strobe.patch"
fails = "bench:run/case=latency,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/window_edge_alignment.patch"
fails = "bench:run/case=latency,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/line_end_overhead.patch"
fails = "bench:run/case=workload,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/spi_unarmed.patch"
fails = "bench:run/case=resets,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/no_zero_row.patch"
fails = "bench:run/case=latency,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/sums_wrap.patch"
fails = "bench:run/case=extended,exhaustion,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/dropped_run_label.patch"
fails = "bench:run/case=extended,exhaustion,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/threshold_unshadowed.patch"
fails = "bench:run/case=offsets,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/offset_unchecked.patch"
fails = "bench:run/case=offsets,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/trailing_background.patch"
fails = "bench:run/case=workload,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/no_close_queue.patch"
fails = "bench:run/case=merges,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/linked_never_freed.patch"
fails = "bench:run/case=merges,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/plateau_tie_rule.patch"
fails = "bench:run/case=extended,exhaustion,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/spi_hold_cleared.patch"
fails = "bench:run/case=resets,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/lost_link_write.patch"
fails = "bench:run/case=comb,holds,linked_comb,alternating_links,last_row,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/commit_from_shadow.patch"
fails = "bench:run/case=offsets,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/soft_reset_counters.patch"
fails = "bench:run/case=resets,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/zero_row_closure.patch"
fails = "bench:run/case=latency,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/tooth_write_back.patch"
fails = "bench:run/case=comb,holds,linked_comb,alternating_links,last_row,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/merge_hold.patch"
fails = "bench:run/case=comb,holds,linked_comb,alternating_links,last_row,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/fetch_unguarded.patch"
fails = "bench:run/case=merges,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/label_row_unlinked.patch"
fails = "bench:run/case=comb,holds,linked_comb,alternating_links,last_row,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/link_kept_after_reuse.patch"
fails = "bench:run/case=merges,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/link_read_ignored.patch"
fails = "bench:run/case=comb,holds,linked_comb,alternating_links,last_row,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/frame_end_overfill.patch"
fails = "bench:run/case=comb,holds,linked_comb,alternating_links,last_row,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/slot_retired_by_root.patch"
fails = "bench:run/case=merge_tail,reuse,retired_slot,queue_drop,link_reads,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/tail_in_idle_cycle.patch"
fails = "bench:run/case=merge_tail,reuse,retired_slot,queue_drop,link_reads,case_dir=cases"

# ----------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------
# The bounds follow from the change, as the specification derives them
# (section 9.2): one term more in one condition is one two-input gate in
# front of the loads of one net, and the repairs may add up to two cells
# beside it; nothing of the release is removed or moved. The rerouted
# nets are the gated net, the gate's output and the term's own net, and
# one more for each cell that the repairs add.
[[goal]]
figure = "cells_added"
max    = 3

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 5

[[goal]]
figure = "setup_slack_ns"
min    = 0.10

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "power_mw"
max    = 74.0

[[goal]]
figure = "clock_power_mw"
max    = 23.0

# Every record of every bench run within the latency limit.
[[goal]]
figure = "bench_max_record_latency_max"
max    = 80
