# ----------------------------------------------------------------------
# minivet.toml  Sign-off configuration of the minivet chip
# ----------------------------------------------------------------------
include = ["signoff/minivet.limits.toml", "signoff/minivet_common.toml"]
design  = "design.json"

[files]
synth = "build/minivet/synth/minivet.v"
def   = "build/minivet/final/minivet.def"
gds   = "build/minivet/final/minivet.gds"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
[power]
workload = "case=workload"

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------
[[fault]]
patch = "tests/faults/pipeline_on_strobe.patch"
fails = "bench:run/case=latency"

[[fault]]
patch = "tests/faults/window_edge_alignment.patch"
fails = "bench:run/case=latency"

[[fault]]
patch = "tests/faults/line_end_overhead.patch"
fails = "bench:run/case=workload"

[[fault]]
patch = "tests/faults/spi_unarmed.patch"
fails = "bench:run/case=resets,done_after_last,reset_in_flow,reset_count"

[[fault]]
patch = "tests/faults/no_zero_row.patch"
fails = "bench:run/case=latency"

[[fault]]
patch = "tests/faults/sums_wrap.patch"
fails = "bench:run/case=extended"

[[fault]]
patch = "tests/faults/dropped_run_label.patch"
fails = "bench:run/case=exhaustion"

[[fault]]
patch = "tests/faults/threshold_unshadowed.patch"
fails = "bench:run/case=offsets"

[[fault]]
patch = "tests/faults/offset_unchecked.patch"
fails = "bench:run/case=offsets"

[[fault]]
patch = "tests/faults/trailing_background.patch"
fails = "bench:run/case=workload"

[[fault]]
patch = "tests/faults/no_close_queue.patch"
fails = "bench:run/case=merges"

[[fault]]
patch = "tests/faults/linked_never_freed.patch"
fails = "bench:run/case=merges"

[[fault]]
patch = "tests/faults/plateau_tie_rule.patch"
fails = "bench:run/case=extended"

[[fault]]
patch = "tests/faults/spi_hold_cleared.patch"
fails = "bench:run/case=resets,done_after_last,reset_in_flow,reset_count"

[[fault]]
patch = "tests/faults/lost_link_write.patch"
fails = "bench:run/case=comb,holds,linked_comb,alternating_links,last_row"

[[fault]]
patch = "tests/faults/commit_from_shadow.patch"
fails = "bench:run/case=offsets"

[[fault]]
patch = "tests/faults/soft_reset_counters.patch"
fails = "bench:run/case=resets,done_after_last,reset_in_flow,reset_count"

[[fault]]
patch = "tests/faults/zero_row_closure.patch"
fails = "bench:run/case=latency"

[[fault]]
patch = "tests/faults/tooth_write_back.patch"
fails = "bench:run/case=comb,holds,linked_comb,alternating_links,last_row"

[[fault]]
patch = "tests/faults/merge_hold.patch"
fails = "bench:run/case=comb,holds,linked_comb,alternating_links,last_row"

[[fault]]
patch = "tests/faults/fetch_unguarded.patch"
fails = "bench:run/case=merges"

[[fault]]
patch = "tests/faults/label_row_unlinked.patch"
fails = "bench:run/case=comb,holds,linked_comb,alternating_links,last_row"

[[fault]]
patch = "tests/faults/link_kept_after_reuse.patch"
fails = "bench:run/case=merges"

[[fault]]
patch = "tests/faults/link_read_ignored.patch"
fails = "bench:run/case=alternating_teeth,bar_comb,alternation_linked,alternation_unlinked"

[[fault]]
patch = "tests/faults/frame_end_overfill.patch"
fails = "bench:run/case=comb,holds,linked_comb,alternating_links,last_row"

[[fault]]
patch = "tests/faults/slot_retired_by_root.patch"
fails = "bench:run/case=merge_tail,reuse,retired_slot,queue_drop,link_reads"

[[fault]]
patch = "tests/faults/tail_in_idle_cycle.patch"
fails = "bench:run/case=merge_tail,reuse,retired_slot,queue_drop,link_reads"

[[fault]]
patch = "tests/faults/prior_link_dropped.patch"
fails = "bench:run/case=alternating_teeth,bar_comb,alternation_linked,alternation_unlinked"

[[fault]]
patch = "tests/faults/victim_written_back.patch"
fails = "bench:run/case=alternating_teeth,bar_comb,alternation_linked,alternation_unlinked"

[[fault]]
patch = "tests/faults/idle_by_sent_toggle.patch"
fails = "bench:run/case=resets,done_after_last,reset_in_flow,reset_count"

[[fault]]
patch = "tests/faults/sent_event_reset.patch"
fails = "bench:run/case=resets,done_after_last,reset_in_flow,reset_count"

[[fault]]
patch = "tests/faults/frame_end_needs_edge.patch"
fails = "bench:run/case=frame_stop,clockstop,capture"

# ----------------------------------------------------------------------
# Release 1.1 targets
# ----------------------------------------------------------------------
# Same outline, pads, macros and function as release 1.0. A core
# utilization of 53% with 2,828,034 um2 of macros leaves 972,000 um2 for
# the standard cells.
[[goal]]
figure = "utilisation_pct"
max    = 53.0

[[goal]]
figure = "cell_area_um2"
max    = 972000

[[goal]]
figure = "placed_cells"
max    = 65000

[[goal]]
figure = "power_mw"
max    = 74.0

[[goal]]
figure = "clock_power_mw"
max    = 23.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.10

[[goal]]
figure = "hold_slack_ns"
min    = 0.0
