# ------------------------------------------------------------------
# tnr.toml  Sign-off configuration of the tnr level
# ------------------------------------------------------------------

include = ["signoff/tnr.limits.toml", "signoff/tnr.power.toml"]
design  = "design.json"

[files]
synth = "build/synth/tnr.v"
def   = "build/final/tnr.def"
gds   = "build/final/tnr.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tnr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tnr_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_access_pkg.sv", "tb/sram_2p_256x32_model.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers pass the pins straight through, so that shifted data never resets a domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.settings_req"]
reason = "settings request of the four-phase handshake, two flops on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_settings_sync.settings_ack", "u_settings_sync.reload_req", "u_cur_store.framing_error", "u_fwd_writer.framing_error", "u_ltr_writer.framing_error"]
reason = "acknowledge, reload request and sticky framing bits, each through two flops on apb_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.shadow", "u_apb_regs.shadow_valid"]
to     = ["u_settings_sync.active_q", "u_settings_sync.scale_k_q"]
reason = "shadow settings, held from the commit until the acknowledge and loaded (k one cycle ahead of the tables) only under the synchronized request"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned, and bits 6 and 7 of the upper three bytes belong to no register field"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[15]", "apb_prdata[23]", "apb_prdata[31]"]
reason = "bit 7 of the upper three bytes is 0 in every register of the map, the identifier included"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/tnr.lef"
built     = "build/views/tnr.lef"

[[rebuilt]]
committed = "views/tnr_*.lib"
built     = "build/views/tnr_*.lib"

[[rebuilt]]
committed = "views/tnr_*.sdc"
built     = "build/views/tnr_*.sdc"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

[decks]
density = true

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

[[fault]]
patch = "tests/faults/settings_load_in_stall.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/commit_lost_before_reload.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/read_outside_window.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/skid_hold_on_push.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/write_in_transfer_to_shadow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_commit_copies.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/commit_request_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/load_at_any_pair.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/k_from_late_request.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shadow_reset_by_apb.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cut_transfer_performed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/read_set_up_in_reset_empty.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/framing_lost_on_apb_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ctrl_zero_commits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/blocks_before_reload.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/skid_valid_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/resync_tags_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/xbus_valid_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/empty_shadow_reloaded.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/feed_beat_into_full_ring.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/current_beat_into_full_store.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/crossing_bus_held_in_stall.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_set_by_error.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_not_sticky.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_clear_by_commit_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_kept_in_apb_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_cleared_by_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_status_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/id_revision_old.patch"
fails = "bench"

[[fault]]
patch   = "tests/faults/scan_out_undriven.patch"
command = "make tie-sim"
says    = "not the 0 that the RTL ties it to"

[[fault]]
name    = "hold_copy_moved"
build   = "python3 tests/faults/move_hold_copy.py build/final/tnr.def"
command = "make check-stall"
says    = "outside its region"
needs   = ["build/final/tnr.def", "build/final/tnr.v", "build/flow/8_detail_place.def"]
