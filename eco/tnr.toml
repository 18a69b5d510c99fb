# ------------------------------------------------------------------
# tnr.toml  Sign-off of the release 1.3.1 change in metal
# ------------------------------------------------------------------

include = ["signoff/tnr.limits.toml", "signoff/tnr.power.toml", "eco/tnr_faults.toml"]
name    = "tnr-eco"
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/tnr.v"
def   = "build/eco/final/tnr.def"
gds   = "build/eco/final/tnr.gds"

# ------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------

# Release 1.3's final layout, checked against its fingerprint before the
# change. The flag's flop joins the apb_clk tree as a new sink.
[frozen]
start  = "build/final/tnr.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["spare_27_flop0"]
reason = "spare_27_flop0 is the refused-commit flag, a spare flop clocked from an apb_clk leaf by the change"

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
model = ["build/eco/src/tb/sram_access_pkg.sv", "build/eco/src/tb/sram_2p_256x32_model.sv",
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
committed = "eco/views/tnr.lef"
built     = "build/eco/views/tnr.lef"

[[rebuilt]]
committed = "eco/views/tnr_*.lib"
built     = "build/eco/views/tnr_*.lib"

[[rebuilt]]
committed = "eco/views/tnr_*.sdc"
built     = "build/eco/views/tnr_*.sdc"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

[decks]
density = true

# ------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
