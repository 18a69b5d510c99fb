# ----------------------------------------------------------------------------
# config.mk  Layout settings of the tnr block
# ----------------------------------------------------------------------------

export DESIGN_NAME      = tnr
export PLATFORM         = ihp-sg13g2
export PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/$(PLATFORM)
export KIT_DIR         ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

export SRAM_MASTER      = RM_IHPSG13_2P_256x32_c2_bm_bist

# Sign-off reads the platform's technology and cell LEFs, whose via rules
# differ from the kit's, so the layout is built on them too
export TECH_LEF         = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF           = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS  = $(KIT_DIR)/sg13g2_sram/lef/$(SRAM_MASTER).lef

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C
export SLOW_LIB_FILES   = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIB_FILES   = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib

export SET_RC_TCL       = $(PLATFORM_DIR)/setRC.tcl
export EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Sign-off extracts once and scales the capacitance by these factors at its
# slow and fast corners, so the routed stages and the views do the same
export EXTRACTION_CAP_SCALE = slow 1.12 fast 0.88

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow leaves scan_en and test_mode free, so shift paths are repaired too
export SDC_FILE         = constraints/tnr_flow.sdc
export FUNC_SDC_FILE    = constraints/tnr_func.sdc
export SIGNOFF_SDC_DIR  = /opt/signoff

export OCV_DERATE       = 0.05

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CLOCK_GATE_CELL  = sg13g2_slgcp_1
export REVISION_CELL_PATTERN = *u_revision*
export BUFFER_CELLS     = sg13g2_buf_*

# Scan flops are swapped in after the floorplan, never mapped directly
export DONT_USE_CELLS   = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                          sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Height over width gives an outline of 1.6:1, wider east to west. The
# side margins leave room for wires that pass the SRAM columns outside.
# The core was sized for 53 % utilization at RTL freeze and is held at that
# size in sites and rows, so that a change of the netlist keeps the outline.
export PLACE_SITE        = CoreSite
export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 0.625
export CORE_SITES        = 4396
export CORE_ROWS         = 349
export CORE_MARGIN       = 19.2 7.56

export TRACK_PITCH_X     = 0.48
export TRACK_PITCH_Y     = 0.42

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Strips from the north edge: S0 R0, channel A, S1 MX, crossing channel,
# S2 R0, channel B, S3 MX
export MACRO_WEST_PATTERN     = *fwd*
export MACRO_EAST_PATTERN     = *ltr*
export MACRO_PIN_CHANNEL      = 100
export MACRO_CROSSING_CHANNEL = 150
export MACRO_HALO             = 8 8

# Fences of the two crossing-bus stages at the channel mouths
export XBUS_ENTRY_PATTERN     = u_xbus_pipe.middle_*
export XBUS_EXIT_PATTERN      = u_xbus_pipe.out_*
export XBUS_STAGE_WIDTH       = 120

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export IO_PLACER_H         = Metal3
export IO_PLACER_V         = Metal2
export CROSSING_PIN_LAYER  = Metal3
export CROSSING_PIN_TRACKS = 2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL = flow/pdn.tcl

# Chip's TopMetal2 straps over the block, assumed for the IR run. VDD and
# VSS alternate half a pitch apart, VDD first above the south edge.
export CHIP_TM2_WIDTH  = 10.0
export CHIP_TM2_PITCH  = 75.6
export CHIP_TM2_OFFSET = 18.9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CELL_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 \
                       sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1:sg13g2_sdfrbp_1 \
                       sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_ENABLE_PORT  = scan_en
export SCAN_IN_PORT      = scan_in
export SCAN_OUT_PORT     = scan_out
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk \
                           core_clk core_clk core_clk core_clk apb_clk
export SYNC_FIRST_STAGE  = *first_stage*

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group: the most used cell of each function in release 1.2's count,
# with a hold delay cell and an antenna diode, and tie cells at most eight
# pins each. The groups take 1.4 % of release 1.2's standard-cell area,
# inside the 1 to 1.5 % budget with room for a new placement.
export SPARE_PREFIX      = spare_
export SPARE_CELLS       = flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 gate sg13g2_slgcp_1 \
                           mux sg13g2_mux2_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 \
                           nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 \
                           aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 xor sg13g2_xor2_1 buf sg13g2_buf_1 \
                           delay sg13g2_dlygate4sd3_1 diode sg13g2_antennanp
export SPARE_TIE_LOW     = sg13g2_tielo
export SPARE_TIE_HIGH    = sg13g2_tiehi
export SPARE_TIE_FANOUT  = 8
export SPARE_GROUP_ROWS  = 3
export SPARE_AREA_BASE   = 802186
export SPARE_AREA_SHARE  = 1.4
export SPARE_PIN_CHANNEL_GROUPS = 3
export SPARE_GRID_PITCHES = 360 400 440 480 520
export SPARE_SAMPLE_STEP = 30
export SPARE_SNAP_LIMIT  = 60

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62
export HOLD_COPY_PATTERN = u_hold_ctrl.hold_*_q*

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SUPPLY_PIN_LAYER  = TopMetal1

# Share of each layer held back from the global router, which also spares
# the detailed router where Metal2 crowds
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

# Each synchronized reset fans out from its test bypass mux through a tree
# of its own, with Liberty's fanout limit at every level
export RESET_SYNC_INSTANCES = u_core_reset_sync u_apb_reset_sync
export RESET_TREE_FANOUT    = 8

# Each buffer is the weakest of the list whose input capacitance, times the
# gain, covers its pins and a star of wire at the platform's 0.173 fF/um
export RESET_TREE_BUFFERS   = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export RESET_TREE_GAIN      = 20
export RESET_TREE_WIRE_CAP  = 0.173

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Every register hangs the same number of cells below the root driver: two
# trunk drivers, a tap in each region and five region levels, of which a
# clock gate and the buffers below it take the last three. Liberty's fanout
# limit of 8 binds every level.
export CLOCK_FANOUT        = 8
export CLOCK_TRUNK_STAGES  = 2
export CLOCK_REGION_LEVELS = 6

# Each driver is the cell of its level's list whose load over input
# capacitance comes nearest the stage effort. The load counts the pins and
# the wire at the platform's 0.173 fF/um, a star shortened to the share that
# a Steiner tree of several pins needs.
export CLOCK_STAGE_EFFORT  = 10

# Scattered registers would give a leaf or the level above it a long wire,
# which slows it beyond what sizing can balance. Such a cluster is halved
# until its width plus height fits.
export CLOCK_LEAF_EXTENT   = 150
export CLOCK_TWIG_EXTENT   = 400
export CLOCK_WIRE_CAP      = 0.173
export CLOCK_STEINER_SHARE = 0.7
export CLOCK_TRUNK_CELLS   = sg13g2_buf_8 sg13g2_buf_16
export CLOCK_TAP_CELLS     = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_REGION_CELLS  = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# The two levels above the registers, below a gate and in the ungated
# trees alike, are inverters, which switch with less internal power than
# buffers and keep the clock's sense in pairs
export CLOCK_MID_CELLS     = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8
export CLOCK_LEAF_CELLS    = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4
export CLOCK_INSERT_BUFFER = sg13g2_buf_1

# A gate's own output holds the clock-pin slew limit (150 ps at the typical
# corner) up to about 30 fF, so its mids stand a quarter of the way out
# towards their leaves
export CLOCK_GATE_MID_SHARE    = 0.25
export CLOCK_GATE_MAX_LOAD     = 25
export CLOCK_GATE_DRIVER_CELLS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# A gate gets a copy in another region only for a leaf's worth of registers
# that lie far from the rest, such as across an SRAM
export CLOCK_GATE_SPLIT_MIN      = 8
export CLOCK_GATE_SPLIT_DISTANCE = 200

# The balance sizes every driver for the mean arrival of up to 16 of its
# registers, in two passes. The trunk drivers of each region, and the cells
# below the taps, take a wider range than they were built with.
export CLOCK_TRIM_PASSES      = 2
export CLOCK_TRIM_SAMPLE      = 16
export CLOCK_TRUNK_TRIM_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_TRIM_CELLS       = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CLOCK_TRIM_INVERTERS   = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8
export CLOCK_TRIM_TOLERANCE   = 0.015

# Sign-off allows 150 ps of slew at a clock pin at the typical corner,
# which is about 0.24 ns at the slow one. The trim keeps the slow slew at
# every pin of the tree within 0.21 ns, for the routed wires.
export CLOCK_MAX_SLEW         = 0.21
export CLOCK_SLEW_MARGIN      = 0.02
export CLOCK_SLEW_PASSES      = 3

export CTS_CELL_PREFIX     = clkbuf_

# The SRAM clock pins lead their registers, which gives the read path time
# and takes part of the SRAM input hold off the delay cells
export SRAM_CLOCK_PINS           = A_CLK B_CLK
export SRAM_CLOCK_LEAD           = 0.5
export SRAM_CLOCK_LEAD_TOLERANCE = 0.04

# At the fast corner each SRAM leads the earliest register of its inputs
# by the macro's hold (0.40 ns), the hold uncertainty (0.05), the 5% derate
# (0.04) and the ECO's hold margin (0.01), less a register's clock-to-output
# (about 0.2 ns), which makes 0.30 ns, and 0.06 ns more because placement
# estimates read up to 36 ps more hold slack than sign-off
export SRAM_CLOCK_LEAD_FAST      = 0.36
export SRAM_CLOCK_LEAD_PASSES    = 3

# Mean register arrival at the tree stage (slow corner, placement
# estimates) that the root delay brings the tree up to. Release 1.1's
# reference arrival was 1.627 ns early and 1.939 ns late at sign-off. The
# designed tree's early and late figures lie closer together, so its mean
# is set between them. One buf_2 ahead of the root driver adds about
# 0.12 ns.
export CTS_ARRIVAL_AIM           = 1.76
export CTS_ROOT_DELAY_BUFFER     = sg13g2_buf_2
export CTS_ROOT_DELAY_STEP       = 0.12
export CTS_ROOT_DELAY_MAX        = 3
export SRAM_CLOCK_BUFFER         = sg13g2_buf_4
export SRAM_CLOCK_BUFFER_DELAY   = 0.12

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

export SETUP_SLACK_MARGIN  = 0.0

# Share (percent) of each capacitance limit that repair_design holds back
# after the size-down, where a smaller driver on a crossing-bus wire came
# out 0.6 fF over 300 fF at sign-off's slow corner
export CAP_MARGIN          = 25

# On the 200 worst hold endpoints of each mode and corner, global-route
# estimates read at most 36 ps more hold slack than sign-off where hold is
# under 0.2 ns, all at the fast corner (run r14)
export HOLD_SLACK_MARGIN   = 0.04

# Global-route estimates read up to 0.42 ns more setup slack than sign-off,
# on long nets of the current store's line multiplexers (run r14). Cells
# are sized down only on paths with more slack than that error and the
# 0.3 ns setup target together.
export RECOVER_SETUP_MARGIN = 0.72

# The ECO times the routed design on its own extraction, scaled for each
# corner and with the LEF's via resistances, as sign-off extracts. Over the
# 200 worst endpoints of each check, mode and corner (run r14), it read at
# most 0.4 ps more hold slack than sign-off, and never more setup slack,
# so the correlation allows those errors. The ECO repairs setup up to the
# 0.3 ns target.
export ECO_HOLD_MARGIN     = 0.01
export ECO_SETUP_MARGIN    = 0.3
export CORR_HOLD_ERROR     = 0.01
export CORR_SETUP_ERROR    = 0.0

# The ECO gives a stronger cell, or a buffer where the cell has no larger
# drive, to every stage over 0.45 ns on the 1000 worst setup paths of each
# path group at the slow corner, so that none stays over 0.5 ns on the 200
# worst paths of mode func at sign-off. The flow's constraints mix both
# modes, so more paths are taken than sign-off's 200. The drivers come
# after the size-down, which never sees them.
export DRIVE_PATHS         = 1000
export DRIVE_STAGE_LIMIT   = 0.45
export DRIVE_ROUNDS        = 4
export DRIVE_BUFFER        = sg13g2_buf_4

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells fill the rows before detailed routing, where they stay clean
# of rule M1.b, and bring Activ to the kit's least density. Fill laid
# after routing, in the ECO stage, is plain.
export FILL_CELLS     = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export ECO_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Metal fill on Metal1 to TopMetal1 with the kit's fill sizes and spacings,
# since the platform's rules left Metal1 to Metal4 under their least
# density. TopMetal2 has no entry, because the chip fills it. Fill keeps
# 1 um off the SRAMs on the layers that their obstructions cover.
export FILL_RULES       = flow/fill.json
export FILL_SRAM_LAYERS = Metal1 Metal2 Metal3 Metal4
export FILL_SRAM_MARGIN = 1.0

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

export ANTENNA_DIODE  = sg13g2_antennanp
export ANTENNA_MARGIN = 10

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

export FINAL_DIR   = build/final
export GDS_TECH    = $(PLATFORM_DIR)/sg13g2.lyt
export GDS_FILES   = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                     $(KIT_DIR)/sg13g2_sram/gds/$(SRAM_MASTER).gds
export IMAGE_WIDTH = 1000
