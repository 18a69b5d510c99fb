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

.PHONY: all synth floorplan macros pins scan pdn place stitch detail cts groute droute eco ci-layout pictures \
        final report stage-report check image ci ci-flow ci-function ci-equivalence \
        ci-early clean run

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
cts:       $(FLOW_DIR)/9_cts.odb
groute:    $(FLOW_DIR)/10_global_route.odb
droute:    $(FLOW_DIR)/11_detail_route.odb
eco:       $(FLOW_DIR)/12_eco.odb

COMMON = flow/common.tcl flow/config.mk

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) $(SDC_SOURCES) flow/floorplan.tcl $(COMMON)
$(FLOW_DIR)/2_macros.odb: $(FLOW_DIR)/1_floorplan.odb flow/macro_place.tcl $(COMMON)
$(FLOW_DIR)/3_pins.odb: $(FLOW_DIR)/2_macros.odb flow/pin_place.tcl $(COMMON)
$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/3_pins.odb flow/scan_replace.tcl $(COMMON)
$(FLOW_DIR)/5_pdn.odb: $(FLOW_DIR)/4_scan.odb flow/pdn_stage.tcl $(PDN_TCL) $(COMMON)
$(FLOW_DIR)/5_1_spares.odb: $(FLOW_DIR)/5_pdn.odb flow/spare_cells.tcl $(COMMON)
$(FLOW_DIR)/6_global_place.odb: $(FLOW_DIR)/5_1_spares.odb flow/global_place.tcl $(COMMON)
$(FLOW_DIR)/7_stitch.odb: $(FLOW_DIR)/6_global_place.odb flow/scan_stitch.tcl $(COMMON)
$(FLOW_DIR)/8_detail_place.odb: $(FLOW_DIR)/7_stitch.odb flow/detail_place.tcl flow/reset_tree.tcl \
                               flow/revision_place.tcl $(COMMON)
$(FLOW_DIR)/9_cts.odb: $(FLOW_DIR)/8_detail_place.odb flow/clock_tree.tcl flow/clock_structure.tcl flow/sram_clock.tcl \
                        flow/scan_reorder.tcl flow/clock_slew.tcl flow/size_down.tcl \
                        $(COMMON)
$(FLOW_DIR)/10_global_route.odb: $(FLOW_DIR)/9_cts.odb flow/global_route.tcl flow/size_down.tcl $(COMMON)
$(FLOW_DIR)/11_detail_route.odb: $(FLOW_DIR)/10_global_route.odb flow/detail_route.tcl $(COMMON)
ROUTED_SPEF = $(foreach corner,slow fast,$(FLOW_DIR)/11_detail_route_$(corner).spef)

$(FLOW_DIR)/12_eco.odb: $(ROUTED_SPEF) flow/eco.tcl flow/clock_slew.tcl flow/size_down.tcl $(COMMON)

$(ROUTED_SPEF) &: $(FLOW_DIR)/11_detail_route.odb flow/extract_stage.tcl $(COMMON)
	EXTRACT_STAGE=11_detail_route $(PNR_RUN) flow/extract_stage.tcl 2>&1 | tee $(LOG_DIR)/11_extract.log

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

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_DIR = build/ci

# Every step runs, and any failure fails the whole
ci:
	status=0; \
	$(MAKE) ci-function || status=1; \
	$(MAKE) prove prove-faults || status=1; \
	$(MAKE) bench-phases || status=1; \
	$(MAKE) ci-flow || status=1; \
	$(MAKE) ci-equivalence || status=1; \
	$(MAKE) ci-early || status=1; \
	$(MAKE) check || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) tie-sim tie-sim-faults || status=1; \
	$(MAKE) ci-layout || status=1; \
	exit $$status

# The routed design, the checks of its netlist, stall path and spares, and the views
ci-layout: final
	$(MAKE) check-routed check-xbus check-stall report-stall
	$(MAKE) spares spares-faults
	$(MAKE) views
	$(MAKE) check-model check-model-faults
	signoff run signoff/tnr.toml -j $(THREADS) --only rebuilt --out $(CI_DIR)/rebuilt

ci-function:
	signoff run signoff/tnr.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function

# The stitched netlist is written by the stitch stage itself
ci-equivalence: $(FLOW_DIR)/7_stitch.odb
	$(EQUIV_RUN) $(FLOW_DIR)/7_stitch.v $(SYNTH_DIR)/stages build/equivalence

ci-early: $(FLOW_DIR)/8_detail_place.odb
	signoff run signoff/tnr.toml -j $(THREADS) --early $(FLOW_DIR)/8_detail_place.def --out $(CI_DIR)/early

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

FINAL_FILES = $(FINAL_DIR)/tnr.odb $(FINAL_DIR)/tnr.def $(FINAL_DIR)/tnr.v $(FINAL_DIR)/tnr.gds

final: $(FINAL_FILES) $(FINAL_DIR)/tnr.png

$(FINAL_FILES) &: $(FLOW_DIR)/12_eco.odb flow/final.tcl flow/metal_fill.tcl flow/fill.json $(COMMON)
	mkdir -p $(FINAL_DIR)
	$(PNR_RUN) flow/final.tcl 2>&1 | tee $(LOG_DIR)/12_final.log

$(FINAL_DIR)/tnr.png: $(FINAL_DIR)/tnr.def flow/save_final_image.tcl
	$(VIEW_RUN) flow/save_final_image.tcl 2>&1 | tee $(LOG_DIR)/12_image.log

include flow/views.mk

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------

# Each stage from the tree on is timed in mode func, one corner a session
STAGE_PARASITICS = 9_cts:placement 10_global_route:global_routing \
                   11_detail_route:extraction 12_eco:extraction

stage-report: $(foreach stage,$(STAGE_PARASITICS),$(FLOW_DIR)/reports/$(word 1,$(subst :, ,$(stage)))/summary_slow.txt)

define stage_report_rule
$(FLOW_DIR)/reports/$(1)/summary_slow.txt: $(FLOW_DIR)/$(1).odb flow/report_stage.tcl flow/sram_clock.tcl \
                                           $(FUNC_SDC_FILE) $(COMMON)
	mkdir -p $(FLOW_DIR)/reports/$(1)
	REPORT_STAGE=$(1) REPORT_CORNER=fast REPORT_PARASITICS=$(2) \
	  $(REPORT_RUN) flow/report_stage.tcl > $(LOG_DIR)/report_$(1)_fast.log 2>&1 & \
	fast_job=$$$$!; slow=0; fast=0; \
	REPORT_STAGE=$(1) REPORT_CORNER=slow REPORT_PARASITICS=$(2) \
	  $(REPORT_RUN) flow/report_stage.tcl > $(LOG_DIR)/report_$(1)_slow.log 2>&1 || slow=$$$$?; \
	wait $$$$fast_job || fast=$$$$?; \
	tail -n 30 $(LOG_DIR)/report_$(1)_slow.log $(LOG_DIR)/report_$(1)_fast.log; \
	test $$$$slow -eq 0 && test $$$$fast -eq 0
endef
$(foreach stage,$(STAGE_PARASITICS),$(eval $(call stage_report_rule,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))))))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff eco-report

SIGNOFF_ARGS ?=

SIGNOFF_OUT = build/signoff/$(DESIGN_NAME)

# Everything from the sources, then the whole sign-off, and on its results
# the correlation of the ECO's slack, the layout count and their faults.
# All run even when one fails.
signoff: final views
	status=0; \
	signoff run signoff/tnr.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) correlate correlate-faults CORR_SIGNOFF_RUN=$(SIGNOFF_OUT) || status=1; \
	$(MAKE) count count-faults COUNT_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  COUNT_POWER=$(SIGNOFF_OUT)/power/instances.tsv || status=1; \
	exit $$status

# The routed stage and the ECO in mode shift too, for the ECO's before and after
ECO_REPORTS = $(foreach stage,11_detail_route 12_eco,$(FLOW_DIR)/reports/$(stage)/shift/summary_slow.txt)

eco-report: $(FLOW_DIR)/reports/11_detail_route/summary_slow.txt $(FLOW_DIR)/reports/12_eco/summary_slow.txt $(ECO_REPORTS)
	paste $(foreach stage,11_detail_route 12_eco,$(foreach mode,. shift,\
	  <(head -n 4 $(FLOW_DIR)/reports/$(stage)/$(mode)/summary_slow.txt; head -n 4 $(FLOW_DIR)/reports/$(stage)/$(mode)/summary_fast.txt)))

define shift_report_rule
$(FLOW_DIR)/reports/$(1)/shift/summary_slow.txt: $(FLOW_DIR)/$(1).odb flow/report_stage.tcl flow/sram_clock.tcl \
                                                 constraints/$(DESIGN_NAME)_shift.sdc $(COMMON)
	REPORT_MODE=shift REPORT_STAGE=$(1) REPORT_CORNER=fast REPORT_PARASITICS=extraction \
	  $(REPORT_RUN) flow/report_stage.tcl > $(LOG_DIR)/report_$(1)_shift_fast.log 2>&1 & \
	fast_job=$$$$!; slow=0; fast=0; \
	REPORT_MODE=shift REPORT_STAGE=$(1) REPORT_CORNER=slow REPORT_PARASITICS=extraction \
	  $(REPORT_RUN) flow/report_stage.tcl > $(LOG_DIR)/report_$(1)_shift_slow.log 2>&1 || slow=$$$$?; \
	wait $$$$fast_job || fast=$$$$?; \
	test $$$$slow -eq 0 && test $$$$fast -eq 0
endef
$(foreach stage,11_detail_route 12_eco,$(eval $(call shift_report_rule,$(stage))))

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(FINAL_DIR) $(CI_DIR) build/equivalence

# A script of one's own with the flow's settings, such as a look at a stage
run:
	$(PNR_RUN) $(SCRIPT)

# ----------------------------------------------------------------------------
# Correlation with sign-off
# ----------------------------------------------------------------------------

.PHONY: correlate correlate-faults

# The ECO's view of the routed design against a sign-off run of the final
# layout, on each check's worst endpoints in each mode and corner. Fails
# where the ECO reads more slack than its margin covers.
CORR_SIGNOFF_RUN ?= build/signoff/$(DESIGN_NAME)
CORR_STAGE       ?= $(FLOW_DIR)/12_eco.odb
CORR_DIR         ?= build/correlation
CORR_CORNERS      = slow:slow_1p08V_125C fast:fast_1p32V_m40C
CORR_PARASITICS  ?= scaled
CORR_SETUP_MARGIN ?= $(CORR_SETUP_ERROR)
CORR_HOLD_MARGIN  ?= $(CORR_HOLD_ERROR)

correlate: scripts/correlate_slack.tcl
	mkdir -p $(CORR_DIR)
	status=0; \
	for mode in func shift; do \
	  pids=""; \
	  for entry in $(CORR_CORNERS); do \
	    corner=$${entry%%:*}; \
	    CORR_STAGE=$(CORR_STAGE) CORR_MODE=$$mode CORR_CORNER=$$corner \
	      CORR_SIGNOFF=$(CORR_SIGNOFF_RUN)/timing/$$mode/$${entry#*:}/sta.tsv \
	      CORR_SPEF=$$(if [ $(CORR_PARASITICS) = scaled ]; then echo '$(EXTRACTION_CAP_SCALE)' | \
	        awk -v corner=$$corner '{ for (i = 1; i < NF; i += 2) if ($$i == corner) print "scaled:" $$(i + 1) }'; \
	        else echo $(CORR_PARASITICS); fi) \
	      CORR_OUT=$(CORR_DIR)/$${mode}_$$corner.tsv \
	      CORR_SETUP_MARGIN=$(CORR_SETUP_MARGIN) CORR_HOLD_MARGIN=$(CORR_HOLD_MARGIN) \
	      $(REPORT_RUN) scripts/correlate_slack.tcl > $(CORR_DIR)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	grep -h -e '^correlation:' -e 'more slack than sign-off' -e '^Error' $(CORR_DIR)/*.log | tee $(CORR_DIR)/summary.txt; \
	exit $$status

# The same with margins that no slack difference can meet, which must fail
correlate-faults: scripts/correlate_slack.tcl
	if $(MAKE) --no-print-directory correlate CORR_SETUP_MARGIN=-1 CORR_HOLD_MARGIN=-1 \
	     CORR_DIR=$(CORR_DIR)/faults > $(CORR_DIR)_faults.log 2>&1; then \
	  echo "correlate-faults: correlate passed with margins of -1 ns"; exit 1; \
	fi; \
	grep -q 'over its margin of -1.000 ns' $(CORR_DIR)/faults/*.log || \
	  { echo "correlate-faults: correlate failed, but not on the margin"; exit 1; }; \
	echo "correlate-faults: correlate failed with margins of -1 ns"

# ----------------------------------------------------------------------------
# Simulation checks
# ----------------------------------------------------------------------------

include tools/sim.mk

.PHONY: scan-sim reset-sim sim-faults tie-sim tie-sim-faults

SIM_DIR        ?= build/sim
SIM_JOBS       ?= 3
SIM_TIME_LIMIT ?= 600

CELL_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_DIR)/sg13g2_sram/verilog/$(SRAM_MASTER).v \
              $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The testbench takes the SRAM model that reports every window access, with
# its package ahead of it
SRAM_MODEL   = tb/sram_access_pkg.sv tb/sram_2p_256x32_model.sv \
               $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_MODELS = $(filter-out $(KIT_DIR)/sg13g2_sram/%,$(CELL_MODELS)) $(SRAM_MODEL)

# Scan shift through every chain of the final netlist, whose chains the
# clock tree stage reorders and repair fills with delay cells
SCAN_STAGE        ?= $(FINAL_DIR)/tnr.odb
SCAN_NETLIST      ?= $(SCAN_STAGE:.odb=.v)
SCAN_DIR          ?= $(SIM_DIR)/scan
SCAN_SEED         ?= 1
SCAN_RESET_STAGES ?= *_reset_sync.u_sync.*
SCAN_PLUSARGS      = +sdf=$(SCAN_DIR)/clock_to_output.sdf +seed=$(SCAN_SEED)

scan-sim: $(SCAN_STAGE)
	mkdir -p $(SCAN_DIR)
	python3 tests/scan/trace_chains.py $(SCAN_NETLIST) --models $(CELL_MODELS) --top $(DESIGN_NAME) \
	  --chains $(words $(SCAN_CHAIN_CLOCKS)) --scan-in $(SCAN_IN_PORT) --scan-out $(SCAN_OUT_PORT) \
	  --spare-prefix $(SPARE_PREFIX) \
	  --clocks core_clk apb_clk --sync-stage '$(SCAN_RESET_STAGES)' \
	  --include $(SCAN_DIR)/scan_chains.svh --sdf $(SCAN_DIR)/clock_to_output.sdf \
	  --report $(SCAN_DIR)/scan_chains.txt
	printf '%s\n' $(CELL_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	timeout $(SIM_TIME_LIMIT) $(call SIM_RUN,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR),$(SCAN_PLUSARGS)) \
	  2>&1 | tee $(SCAN_DIR)/scan_shift.log
	grep -q '^SCAN SHIFT PASS$$' $(SCAN_DIR)/scan_shift.log

# RTL bench from X, for the runs of tb/runs.txt that reset a domain
RESET_TESTS   ?= registers resets apb_sweep mixed
RESET_DIR     ?= $(SIM_DIR)/reset
BENCH_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

RESET_RUNS    := $(shell awk -v tests=' $(RESET_TESTS) ' '{ run = $$0; gsub(/ /, "", run); \
                   test = $$1; sub(/^\+test=/, "", test); if (index(tests, " " test " ")) print run }' tb/runs.txt)
RESET_MISSING  = $(strip $(foreach test,$(RESET_TESTS),$(if $(filter +test=$(test) +test=$(test)+%,$(RESET_RUNS)),,$(test))))
reset_name     = $(subst =,_,$(subst +,_,$(patsubst +%,%,$(1))))
RESET_LOGS     = $(foreach run,$(RESET_RUNS),$(RESET_DIR)/$(call reset_name,$(run)).log)

reset-sim:
	$(if $(RESET_MISSING),@echo "reset-sim: no run of $(RESET_MISSING) in tb/runs.txt"; exit 1)
	mkdir -p $(RESET_DIR)
	rm -f $(RESET_DIR)/*.log $(RESET_DIR)/*.run
	printf '%s\n' $(BENCH_MODELS) $(RTL_SOURCES) $(filter-out $(SRAM_MODEL),$(BENCH_SOURCES)) > $(RESET_DIR)/files.f
	$(MAKE) --no-print-directory --output-sync=target -k -j $(SIM_JOBS) $(RESET_LOGS)
	@echo "reset-sim: $(words $(RESET_LOGS)) runs passed"

define reset_run_rule
$(RESET_DIR)/$(call reset_name,$(1)).log:
	timeout $(SIM_TIME_LIMIT) $$(call SIM_RUN,$(RESET_DIR)/files.f,tnr_tb,,$(subst +, +,$(1))) \
	  > $$@.run 2>&1 || { tail -n 20 $$@.run; exit 1; }
	grep '^SUMMARY' $$@.run
	grep -q '^BENCH PASS$$$$' $$@.run || { grep -m 10 '^ERROR' $$@.run; exit 1; }
	mv $$@.run $$@
endef
$(foreach run,$(RESET_RUNS),$(eval $(call reset_run_rule,$(run))))

# scan_out of the RTL, tied to 0 through resets, operation, shift and capture
TIE_DIR   ?= $(SIM_DIR)/tie
TIE_RTL   ?= $(RTL_SOURCES)
TIE_SEED  ?= 1
TIE_FAULT  = tests/faults/scan_out_undriven.patch
TIE_REASON = not the 0 that the RTL ties it to

tie-sim:
	mkdir -p $(TIE_DIR)
	rm -f $(TIE_DIR)/scan_tie.log
	printf '%s\n' $(CELL_MODELS) $(TIE_RTL) tests/scan/scan_tie_tb.sv > $(TIE_DIR)/files.f
	timeout $(SIM_TIME_LIMIT) $(call SIM_RUN,$(TIE_DIR)/files.f,scan_tie_tb,,+seed=$(TIE_SEED)) \
	  > $(TIE_DIR)/scan_tie.log 2>&1 || { tail -n 20 $(TIE_DIR)/scan_tie.log; exit 1; }
	grep -m 10 '^ERROR' $(TIE_DIR)/scan_tie.log || true
	grep '^SCAN TIE PASS checks=[1-9]' $(TIE_DIR)/scan_tie.log

# The same run on the RTL with the tie removed, which must fail on it
tie-sim-faults:
	mkdir -p $(SIM_DIR)/tie_fault
	rm -f $(SIM_DIR)/tie_fault/tnr.sv
	patch -s -o - rtl/tnr.sv $(TIE_FAULT) > $(SIM_DIR)/tie_fault/tnr.sv
	@if cmp -s rtl/tnr.sv $(SIM_DIR)/tie_fault/tnr.sv; then \
	  echo "tie-sim-faults: $(TIE_FAULT) changed nothing"; exit 1; \
	elif $(MAKE) --no-print-directory tie-sim TIE_DIR=$(SIM_DIR)/tie_fault \
	       TIE_RTL="$(patsubst rtl/tnr.sv,$(SIM_DIR)/tie_fault/tnr.sv,$(RTL_SOURCES))" \
	       > $(SIM_DIR)/tie_fault/make.log 2>&1; then \
	  echo "tie-sim-faults: tie-sim passed without the tie of scan_out"; exit 1; \
	elif grep -q '$(TIE_REASON)' $(SIM_DIR)/tie_fault/scan_tie.log; then \
	  echo "tie-sim-faults: tie-sim failed without the tie of scan_out"; \
	  grep -m 3 -E '$(TIE_REASON)|^SCAN TIE' $(SIM_DIR)/tie_fault/scan_tie.log; \
	else \
	  echo "tie-sim-faults: tie-sim failed without the tie of scan_out, but not on '$(TIE_REASON)'"; exit 1; \
	fi

# Both checks on bad inputs, each of which must fail for its own reason
FAULT_DIR   ?= $(SIM_DIR)/faults
SCAN_FAULTS  = cut:trace cross:trace bypass:shift gate:shift unknown:shift
FAULT_TRACE  = ^trace_chains: chain
FAULT_SHIFT  = ^SCAN SHIFT FAIL$$
RESET_FAULT  = unknown control output
FAULT_RTL    = $(patsubst rtl/out_skid.sv,$(FAULT_DIR)/out_skid.sv,$(RTL_SOURCES))

sim-faults: $(SCAN_STAGE)
	mkdir -p $(FAULT_DIR)
	@status=0; \
	for entry in $(SCAN_FAULTS); do \
	  fault=$${entry%%:*}; \
	  if [ $${entry#*:} = trace ]; then reason='$(FAULT_TRACE)'; else reason='$(FAULT_SHIFT)'; fi; \
	  python3 tests/scan/inject_fault.py $(SCAN_NETLIST) $$fault $(FAULT_DIR)/$$fault.v \
	    --models $(CELL_MODELS) --top $(DESIGN_NAME) --chains $(words $(SCAN_CHAIN_CLOCKS)) || exit 1; \
	  if $(MAKE) --no-print-directory scan-sim SCAN_STAGE= SCAN_NETLIST=$(FAULT_DIR)/$$fault.v \
	       SCAN_DIR=$(FAULT_DIR)/$$fault > $(FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "sim-faults: scan-sim passed with fault $$fault"; status=1; \
	  elif grep -q "$$reason" $(FAULT_DIR)/$$fault.log; then \
	    echo "sim-faults: scan-sim failed with fault $$fault"; \
	    grep -m 3 -E "$$reason|^MISMATCH" $(FAULT_DIR)/$$fault.log; \
	  else \
	    echo "sim-faults: scan-sim failed with fault $$fault, but not on '$$reason'"; status=1; \
	  fi; \
	done; \
	sed "/head_flags  <= '0;/d" rtl/out_skid.sv > $(FAULT_DIR)/out_skid.sv; \
	if cmp -s rtl/out_skid.sv $(FAULT_DIR)/out_skid.sv; then \
	  echo "sim-faults: no reset of head_flags in rtl/out_skid.sv"; status=1; \
	elif $(MAKE) --no-print-directory reset-sim RESET_TESTS=resets SIM_DIR=$(FAULT_DIR) \
	       RTL_SOURCES="$(FAULT_RTL)" > $(FAULT_DIR)/reset.log 2>&1; then \
	  echo "sim-faults: reset-sim passed without the reset of head_flags"; status=1; \
	elif grep -q '$(RESET_FAULT)' $(FAULT_DIR)/reset.log; then \
	  echo "sim-faults: reset-sim failed without the reset of head_flags"; \
	  grep -m 3 '$(RESET_FAULT)' $(FAULT_DIR)/reset.log; \
	else \
	  echo "sim-faults: reset-sim failed without the reset of head_flags, but not on '$(RESET_FAULT)'"; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

include tests/proofs/proofs.mk

# ----------------------------------------------------------------------------
# Reset runs at other clock phases
# ----------------------------------------------------------------------------

.PHONY: bench-phases

# Both seeds of the resets run with apb_clk started at other fractions of its
# period. The bench is compiled once with the options of the sign-off bench,
# and each run must pass and print the counts of the meetings it aims at.
VERILATOR     ?= verilator
PHASE_DIR     ?= build/bench_phases
PHASE_VALUES  ?= 0.08 0.71
PHASE_SEEDS   ?= 5 8
PHASE_BENCH    = $(PHASE_DIR)/obj/bench
VERILATOR_OPTIONS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000

# The main process of the bench becomes one very long C++ function, which
# the compiler takes over ten minutes to optimize, so the bench is compiled
# without optimization and each run takes a few seconds.
$(PHASE_BENCH): $(RTL_SOURCES) $(BENCH_SOURCES) $(SRAM_MODEL)
	rm -rf $(PHASE_DIR)/obj
	mkdir -p $(PHASE_DIR)
	$(VERILATOR) $(VERILATOR_OPTIONS) --cc --main --exe --Mdir $(PHASE_DIR)/obj --top-module tnr_tb -o bench \
	  -Itb -Irtl $(BENCH_MODELS) $(RTL_SOURCES) $(filter-out $(SRAM_MODEL),$(BENCH_SOURCES)) > $(PHASE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(PHASE_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(PHASE_DIR)/obj -f Vtnr_tb.mk -j $(SIM_JOBS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
	  > $(PHASE_DIR)/compile.log 2>&1 || { tail -n 20 $(PHASE_DIR)/compile.log; exit 1; }

bench-phases: $(PHASE_BENCH)
	@status=0; \
	for phase in $(PHASE_VALUES); do \
	  for seed in $(PHASE_SEEDS); do \
	    log=$(PHASE_DIR)/resets_seed$${seed}_phase$${phase}.log; \
	    $(PHASE_BENCH) +verilator+seed+1 +test=resets +seed=$$seed +apb_phase=$$phase > $$log 2>&1 || true; \
	    echo "bench-phases: resets seed $$seed, apb_clk phase $$phase"; \
	    grep '^MEETING ' $$log | sed 's/^/  /' || true; \
	    if [ "$$(grep -v '^- ' $$log | grep -v '^$$' | tail -n 1)" != "BENCH PASS" ]; then \
	      grep -m 5 '^ERROR' $$log; echo "  failed"; status=1; \
	    elif ! grep -q '^MEETING ' $$log || grep -q '^MEETING .* 0$$' $$log; then \
	      echo "  an aimed meeting count is missing or 0"; status=1; \
	    else \
	      echo "  passed"; \
	    fi; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------

# Downscaled to 900 pixels and 64 colours, so that they stay small in git
DOC_IMAGES = doc/images/tnr_placed.png doc/images/tnr_routed.png

pictures: $(FLOW_DIR)/images/8_detail_place.png $(FINAL_DIR)/tnr.png
	mkdir -p doc/images
	convert $(FLOW_DIR)/images/8_detail_place.png -resize 900x -colors 64 PNG8:doc/images/tnr_placed.png
	convert $(FINAL_DIR)/tnr.png -resize 900x -colors 64 PNG8:doc/images/tnr_routed.png

$(FLOW_DIR)/images/8_detail_place.png: $(FLOW_DIR)/8_detail_place.odb flow/save_image.tcl
	$(MAKE) image

# ----------------------------------------------------------------------------
# Checks of the final files
# ----------------------------------------------------------------------------

.PHONY: check-xbus check-stall report-stall check-routed report-clock report-stages report-stages-faults \
        report-gates report-gates-faults

CHECK_DIR        ?= build/checks
CHECK_NETLIST    ?= $(FINAL_DIR)/tnr.v
CHECK_PLACED_DEF ?= $(FLOW_DIR)/8_detail_place.def
ROUTED_DEF       ?= $(FINAL_DIR)/tnr.def
STALL_CORNERS    ?= slow fast

# These read the final files as they stand and never rebuild them, so a
# missing file fails the check
check-xbus: scripts/check_xbus_latency.tcl scripts/netlist_walk.tcl
	mkdir -p $(CHECK_DIR)
	CHECK_NETLIST=$(CHECK_NETLIST) $(VIEW_RUN) scripts/check_xbus_latency.tcl 2>&1 | tee $(CHECK_DIR)/xbus.log

# The stage check, then the hold copies' placement on the placed and the
# final layout, all three run even when one fails
check-stall: scripts/check_stall_stage.tcl scripts/check_hold_place.tcl scripts/netlist_walk.tcl
	mkdir -p $(CHECK_DIR)
	status=0; \
	CHECK_NETLIST=$(CHECK_NETLIST) $(VIEW_RUN) scripts/check_stall_stage.tcl 2>&1 | tee $(CHECK_DIR)/stall_stage.log || status=1; \
	for layout in placed:$(CHECK_PLACED_DEF) final:$(ROUTED_DEF); do \
	  HOLD_DEF=$${layout#*:} $(VIEW_RUN) scripts/check_hold_place.tcl > $(CHECK_DIR)/hold_place_$${layout%%:*}.log 2>&1 || status=1; \
	  grep -v '^\[INFO' $(CHECK_DIR)/hold_place_$${layout%%:*}.log || true; \
	done; \
	exit $$status

# One corner a session, both run even when the first fails
report-stall: scripts/report_stall_path.tcl scripts/netlist_walk.tcl
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/stall_path*.txt
	status=0; \
	for corner in $(STALL_CORNERS); do \
	  STALL_DEF=$(ROUTED_DEF) STALL_CORNER=$$corner STALL_REPORT=$(CHECK_DIR)/stall_path_$$corner.txt \
	    STALL_SPEF=$(CHECK_DIR)/stall_path_$$corner.spef \
	    $(VIEW_RUN) scripts/report_stall_path.tcl > $(CHECK_DIR)/stall_path_$$corner.log 2>&1 || status=1; \
	  tail -n 12 $(CHECK_DIR)/stall_path_$$corner.log; \
	done; \
	cat $(foreach corner,$(STALL_CORNERS),$(CHECK_DIR)/stall_path_$(corner).txt) > $(CHECK_DIR)/stall_path.txt || status=1; \
	exit $$status

# The slowest cell stages on the worst setup paths of mode func at the slow
# corner, with a sign-off run's SPEF. Fails over the limit, and must fail
# with a limit that no stage meets.
STAGES_SIGNOFF_RUN ?= build/signoff/$(DESIGN_NAME)
STAGES_PATHS       ?= 200
STAGES_LIMIT       ?= 0.5

report-stages: scripts/report_stages.tcl
	mkdir -p $(CHECK_DIR)
	STAGES_STAGE=$(FINAL_DIR)/$(DESIGN_NAME).odb STAGES_SPEF=$(STAGES_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	  STAGES_PATHS=$(STAGES_PATHS) STAGES_LIMIT=$(STAGES_LIMIT) STAGES_OUT=$(CHECK_DIR)/stages.txt \
	  $(PNR_RUN) scripts/report_stages.tcl 2>&1 | tee $(CHECK_DIR)/stages.log | grep -e '^report_stages' -e '^Error'
	head -n 12 $(CHECK_DIR)/stages.txt

report-stages-faults: scripts/report_stages.tcl
	if $(MAKE) --no-print-directory report-stages STAGES_LIMIT=0.05 CHECK_DIR=$(CHECK_DIR)/stages_fault \
	     > $(CHECK_DIR)_stages_fault.log 2>&1; then \
	  echo "report-stages-faults: report-stages passed with a limit of 0.05 ns"; exit 1; \
	fi; \
	grep -q 'is over 0.050 ns' $(CHECK_DIR)/stages_fault/stages.log || \
	  { echo "report-stages-faults: report-stages failed, but not on the limit"; exit 1; }; \
	echo "report-stages-faults: report-stages failed with a limit of 0.05 ns"

# Setup slack of every clock gate's enable in mode func at the slow corner,
# with a sign-off run's SPEF, the stall's enables apart. Fails below the
# limit, and must fail with a limit that no enable meets.
GATES_SIGNOFF_RUN ?= build/signoff/$(DESIGN_NAME)
GATES_STAGE       ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
GATES_LIMIT       ?= 0

report-gates: scripts/report_gate_enables.tcl
	mkdir -p $(CHECK_DIR)
	GATES_STAGE=$(GATES_STAGE) GATES_SPEF=$(GATES_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	  GATES_LIMIT=$(GATES_LIMIT) GATES_OUT=$(CHECK_DIR)/gate_enables.txt \
	  $(PNR_RUN) scripts/report_gate_enables.tcl 2>&1 | tee $(CHECK_DIR)/gate_enables.log | \
	  grep -e '^report_gates' -e '^Error'
	head -n 12 $(CHECK_DIR)/gate_enables.txt

report-gates-faults: scripts/report_gate_enables.tcl
	if $(MAKE) --no-print-directory report-gates GATES_LIMIT=10 CHECK_DIR=$(CHECK_DIR)/gates_fault \
	     > $(CHECK_DIR)_gates_fault.log 2>&1; then \
	  echo "report-gates-faults: report-gates passed with a limit of 10 ns"; exit 1; \
	fi; \
	grep -q 'is below 10.000 ns' $(CHECK_DIR)/gates_fault/gate_enables.log || \
	  { echo "report-gates-faults: report-gates failed, but not on the limit"; exit 1; }; \
	echo "report-gates-faults: report-gates failed with a limit of 10 ns"

# Levels, insertion, reference arrival, port registers, SRAM leads and the
# four SRAM paths of the ECO's layout, with a sign-off run's SPEF files, one
# corner a session
CLOCK_SIGNOFF_RUN ?= build/signoff/$(DESIGN_NAME)

report-clock: scripts/report_clock_tree.tcl
	mkdir -p $(CHECK_DIR)
	status=0; \
	for entry in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  corner=$${entry%%:*}; \
	  REPORT_STAGE=12_eco REPORT_CORNER=$$corner REPORT_PARASITICS=spef \
	    REPORT_SPEF=$(CLOCK_SIGNOFF_RUN)/parasitics/$${entry#*:}.spef \
	    REPORT_OUT=$(CHECK_DIR)/clock_tree_$$corner.txt \
	    $(REPORT_RUN) scripts/report_clock_tree.tcl > $(CHECK_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	done; \
	grep -h -e '^levels' -e '^insertion' -e '^reference' -e '^port' -e '^smallest' -e '^Error' \
	  $(CHECK_DIR)/clock_tree_*.log; \
	exit $$status

check-routed: scripts/check_floorplan.tcl
	CHECK_DEF=$(ROUTED_DEF) CHECK_SCAN_DEF=$(CHECK_SCAN_DEF) $(VIEW_RUN) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Power sources of the sign-off IR run
# ----------------------------------------------------------------------------

.PHONY: power-sources

POWER_SOURCES ?= signoff/tnr.power.toml

# Reads the final DEF as it stands and never rebuilds it
power-sources: scripts/power_sources.py
	python3 scripts/power_sources.py $(FINAL_DIR)/tnr.def $(POWER_SOURCES) \
	  --width $(CHIP_TM2_WIDTH) --pitch $(CHIP_TM2_PITCH) --offset $(CHIP_TM2_OFFSET)

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------

.PHONY: count count-faults

COUNT_STAGE    ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
COUNT_OUT      ?= build/count/$(basename $(notdir $(COUNT_STAGE)))
COUNT_SPEF_DIR ?=
COUNT_POWER    ?=
COUNT_USED_SPARES ?=
COUNT_CORNERS  ?= slow fast

# Reads the layout as it stands and never rebuilds it. One corner a
# session, all side by side, and the figures that do not depend on the
# corner must agree between them.
count: scripts/count_layout.tcl flow/sram_clock.tcl $(FUNC_SDC_FILE) $(COMMON)
	mkdir -p $(COUNT_OUT)
	rm -f $(COUNT_OUT)/report_*.txt $(COUNT_OUT)/summary*.txt
	jobs=""; \
	for corner in $(COUNT_CORNERS); do \
	  COUNT_STAGE=$(COUNT_STAGE) COUNT_CORNER=$$corner COUNT_SPEF_DIR=$(COUNT_SPEF_DIR) COUNT_USED_SPARES=$(COUNT_USED_SPARES) \
	  COUNT_POWER=$(COUNT_POWER) COUNT_REPORT=$(COUNT_OUT)/report_$$corner.txt \
	  COUNT_SUMMARY=$(COUNT_OUT)/summary_$$corner.txt \
	    $(REPORT_RUN) scripts/count_layout.tcl > $(COUNT_OUT)/count_$$corner.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	status=0; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for corner in $(COUNT_CORNERS); do \
	  grep -h -e '^count_layout' -e '^Error' $(COUNT_OUT)/count_$$corner.log || true; \
	done; \
	test $$status -eq 0
	sort -u $(foreach corner,$(COUNT_CORNERS),$(COUNT_OUT)/summary_$(corner).txt) > $(COUNT_OUT)/summary.txt
	awk '{ if ($$1 in seen) { print "count: " $$1 " differs between the corners"; bad = 1 } seen[$$1] = 1 } \
	  END { exit bad }' $(COUNT_OUT)/summary.txt
	cat $(COUNT_OUT)/summary.txt

# Bad inputs, each of which must fail the count for its own reason
COUNT_FAULT_DIR      ?= build/count/faults
COUNT_TREELESS_STAGE ?= $(FLOW_DIR)/8_detail_place.odb
COUNT_FAULT_CASES     = no_tree spef power_missing power_cut power_empty used_missing used_unknown

count-faults: scripts/count_layout.tcl
	@test -n "$(COUNT_SPEF_DIR)" -a -r "$(COUNT_POWER)" || \
	  { echo "count-faults: give COUNT_SPEF_DIR and COUNT_POWER of a good sign-off run"; exit 1; }
	mkdir -p $(COUNT_FAULT_DIR)/no_spef
	head -n 40 $(COUNT_POWER) > $(COUNT_FAULT_DIR)/power_cut.tsv
	sed -n 41p $(COUNT_POWER) | cut -f 1-5 >> $(COUNT_FAULT_DIR)/power_cut.tsv
	head -n 1 $(COUNT_POWER) > $(COUNT_FAULT_DIR)/power_empty.tsv
	rm -f $(COUNT_FAULT_DIR)/used_missing.txt
	printf '%s\n' '# planted: a used spare that no layout has' 'spare_no_such_group_flop0' > $(COUNT_FAULT_DIR)/used_unknown.txt
	@status=0; \
	for fault in $(COUNT_FAULT_CASES); do \
	  stage=$(COUNT_STAGE); spef=$(COUNT_SPEF_DIR); power=$(COUNT_POWER); used=$(COUNT_USED_SPARES); \
	  case $$fault in \
	    no_tree)       stage=$(COUNT_TREELESS_STAGE); spef=; power=; reason='no clock tree in' ;; \
	    spef)          spef=$(COUNT_FAULT_DIR)/no_spef; reason='no single slow SPEF in' ;; \
	    power_missing) power=$(COUNT_FAULT_DIR)/power_missing.tsv; reason='no power file at' ;; \
	    power_cut)     power=$(COUNT_FAULT_DIR)/power_cut.tsv; reason='fields, wanted 6' ;; \
	    power_empty)   power=$(COUNT_FAULT_DIR)/power_empty.tsv; reason='empty section Power' ;; \
	    used_missing)  used=$(COUNT_FAULT_DIR)/used_missing.txt; reason='no list of used spares at' ;; \
	    used_unknown)  used=$(COUNT_FAULT_DIR)/used_unknown.txt; reason='is not in' ;; \
	  esac; \
	  if $(MAKE) --no-print-directory count COUNT_CORNERS=slow COUNT_STAGE=$$stage COUNT_SPEF_DIR=$$spef \
	       COUNT_POWER=$$power COUNT_USED_SPARES=$$used COUNT_OUT=$(COUNT_FAULT_DIR)/$$fault \
	       > $(COUNT_FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "count-faults: count passed with fault $$fault"; status=1; \
	  elif grep -q "^count_layout: .*$$reason" $(COUNT_FAULT_DIR)/$$fault.log; then \
	    echo "count-faults: count failed with fault $$fault"; \
	    grep -m 1 "^count_layout: " $(COUNT_FAULT_DIR)/$$fault.log; \
	  else \
	    echo "count-faults: count failed with fault $$fault, but not on '$$reason'"; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock and data activity of the register groups
# ----------------------------------------------------------------------------

include scripts/activity.mk

# ----------------------------------------------------------------------------
# Clock tree power at the tree stage
# ----------------------------------------------------------------------------

include scripts/tree_power.mk

# ----------------------------------------------------------------------------
# Floorplan picture of the final layout
# ----------------------------------------------------------------------------

include scripts/picture.mk

# ----------------------------------------------------------------------------
# Spare groups and revision field
# ----------------------------------------------------------------------------

include scripts/spares.mk

# ----------------------------------------------------------------------------
# Electromigration of the grid, the clocks and the most active nets
# ----------------------------------------------------------------------------

include scripts/em.mk
