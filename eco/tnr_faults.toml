# ------------------------------------------------------------------
# tnr_faults.toml  Planted faults of the release 1.3.1 change
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Refused-commit flag and revision
# ------------------------------------------------------------------

[[fault]]
patch = "eco/faults/refused_set_by_error.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/refused_not_sticky.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/refused_clear_by_commit_bit.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/refused_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/refused_kept_in_apb_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/refused_cleared_by_core_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/refused_status_bit.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/id_revision_old.patch"
fails = "bench"

# ------------------------------------------------------------------
# Release 1.3 bench faults, from eco/faults/retarget.py
# ------------------------------------------------------------------

[[fault]]
patch = "eco/faults/base_settings_load_in_stall.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_commit_lost_before_reload.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_read_outside_window.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_skid_hold_on_push.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_write_in_transfer_to_shadow.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_refused_commit_copies.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_commit_request_late.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_load_at_any_pair.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_k_from_late_request.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_shadow_reset_by_apb.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_cut_transfer_performed.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_read_set_up_in_reset_empty.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_framing_lost_on_apb_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_ctrl_zero_commits.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_blocks_before_reload.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_skid_valid_in_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_resync_tags_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_xbus_valid_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_empty_shadow_reloaded.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_release_on_sequencer_count.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_feed_beat_into_full_ring.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_current_beat_into_full_store.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/base_crossing_bus_held_in_stall.patch"
fails = "bench"
