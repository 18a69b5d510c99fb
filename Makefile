# ----------------------------------------------------------------------------
# Makefile  Build of the tnr block
# ----------------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

RTL_SOURCES ?= rtl/tnr_pkg.sv $(filter-out rtl/tnr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_SOURCES ?= $(SDC_FILE) $(wildcard constraints/*.sdc)

export SYNTH_DIR = build/synth
export FLOW_DIR  = build/flow
export NETLIST   = $(SYNTH_DIR)/tnr.v
export RTL_SOURCES THREADS

LOG_DIR = $(FLOW_DIR)/logs

.PHONY: all synth floorplan macros pins scan pdn place stitch detail report \
        check image ci-flow clean run

all: report

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(RTL_SOURCES) $(SDC_SOURCES) tools/synth.tcl tools/tools.mk flow/config.mk
	mkdir -p $(SYNTH_DIR)
	SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/1_floorplan.odb
macros:    $(FLOW_DIR)/2_macros.odb
pins:      $(FLOW_DIR)/3_pins.odb
scan:      $(FLOW_DIR)/4_scan.odb
pdn:       $(FLOW_DIR)/5_pdn.odb
place:     $(FLOW_DIR)/6_global_place.odb
stitch:    $(FLOW_DIR)/7_stitch.odb
detail:    $(FLOW_DIR)/8_detail_place.odb

COMMON = flow/common.tcl flow/config.mk

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) $(SDC_SOURCES) flow/floorplan.tcl $(COMMON)
$(FLOW_DIR)/2_macros.odb: $(FLOW_DIR)/1_floorplan.odb flow/macro_place.tcl $(COMMON)
$(FLOW_DIR)/3_pins.odb: $(FLOW_DIR)/2_macros.odb flow/pin_place.tcl $(COMMON)
$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/3_pins.odb flow/scan_replace.tcl $(COMMON)
$(FLOW_DIR)/5_pdn.odb: $(FLOW_DIR)/4_scan.odb flow/pdn_stage.tcl $(PDN_TCL) $(COMMON)
$(FLOW_DIR)/6_global_place.odb: $(FLOW_DIR)/5_pdn.odb flow/global_place.tcl $(COMMON)
$(FLOW_DIR)/7_stitch.odb: $(FLOW_DIR)/6_global_place.odb flow/scan_stitch.tcl $(COMMON)
$(FLOW_DIR)/8_detail_place.odb: $(FLOW_DIR)/7_stitch.odb flow/detail_place.tcl $(COMMON)

STAGE_SCRIPT = $(firstword $(filter flow/%.tcl,$(filter-out $(COMMON),$^)))

$(FLOW_DIR)/%.odb:
	mkdir -p $(LOG_DIR) $(FLOW_DIR)/reports
	$(PNR_RUN) $(STAGE_SCRIPT) 2>&1 | tee $(LOG_DIR)/$*.log

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

report: $(FLOW_DIR)/reports/timing_func_slow.rpt

$(FLOW_DIR)/reports/timing_func_slow.rpt: $(FLOW_DIR)/8_detail_place.odb flow/report_timing.tcl $(FUNC_SDC_FILE) $(COMMON)
	mkdir -p $(FLOW_DIR)/reports
	$(PNR_RUN) flow/report_timing.tcl 2>&1 | tee $(LOG_DIR)/9_report.log

CHECK_DEF      ?= $(FLOW_DIR)/8_detail_place.def
CHECK_SCAN_DEF ?= $(FLOW_DIR)/4_scan.def

check: $(FLOW_DIR)/8_detail_place.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(CHECK_DEF) CHECK_SCAN_DEF=$(CHECK_SCAN_DEF) $(VIEW_RUN) scripts/check_floorplan.tcl

image: $(FLOW_DIR)/8_detail_place.odb flow/save_image.tcl
	$(VIEW_RUN) flow/save_image.tcl

ci-flow: $(FLOW_DIR)/7_stitch.odb

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# A script of one's own with the flow's settings, such as a look at a stage
run:
	$(PNR_RUN) $(SCRIPT)
