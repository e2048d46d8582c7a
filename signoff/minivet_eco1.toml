# ----------------------------------------------------------------------
# minivet_eco1.toml  Sign-off configuration of the functional ECO
# ----------------------------------------------------------------------
# Release 1.2 is release 1.1's final database with the change of eco/
# taken in by the patch stage. The design file and the bench are those of
# the patched source copy; the planted faults patch that copy.
include = ["signoff/minivet_eco1.limits.toml", "signoff/minivet_common.toml"]
design  = "build/minivet_eco1/src/design.json"

[vars]
stage = "final"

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
layers = ["TopMetal2"]

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------
# A bench run is named after its plusargs, path values by their last
# part. The name of the run that holds the new cases is cut short, so the
# faults that the release caught in that run name the bench as a whole.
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
fails = "bench:run/case=extended,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/dropped_run_label.patch"
fails = "bench:run/case=exhaustion,case_dir=cases"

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
fails = "bench:run/case=extended,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/spi_hold_cleared.patch"
fails = "bench:run/case=resets,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/lost_link_write.patch"
fails = "bench"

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
fails = "bench"

[[fault]]
patch = "build/minivet_eco1/faults/merge_hold.patch"
fails = "bench"

[[fault]]
patch = "build/minivet_eco1/faults/fetch_unguarded.patch"
fails = "bench:run/case=merges,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/label_row_unlinked.patch"
fails = "bench"

[[fault]]
patch = "build/minivet_eco1/faults/link_kept_after_reuse.patch"
fails = "bench:run/case=merges,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/link_read_ignored.patch"
fails = "bench"

[[fault]]
patch = "build/minivet_eco1/faults/frame_end_overfill.patch"
fails = "bench"

[[fault]]
patch = "build/minivet_eco1/faults/slot_retired_by_root.patch"
fails = "bench:run/case=merge_tail,reuse,retired_slot,queue_drop,link_reads,case_dir=cases"

[[fault]]
patch = "build/minivet_eco1/faults/prior_link_dropped.patch"
fails = "bench"

[[fault]]
patch = "build/minivet_eco1/faults/victim_written_back.patch"
fails = "bench"

[[fault]]
patch = "build/minivet_eco1/faults/tail_in_idle_cycle.patch"
fails = "bench:run/case=merge_tail,reuse,retired_slot,queue_drop,link_reads,case_dir=cases"

# ----------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max    = 0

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

# Every record of the bench, those of the new cases included, within the
# latency limit; the cases themselves read OVERFLOW_COUNT back as 0.
[[goal]]
figure = "bench_record_latency_max"
max    = 80
