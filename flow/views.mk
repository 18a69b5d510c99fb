# ----------------------------------------------------------------------------
# views.mk  Hand-off views of the routed block
# ----------------------------------------------------------------------------

.PHONY: views check-model check-model-faults

export VIEWS_DIR  ?= build/views
export VIEWS_WORK ?= $(VIEWS_DIR)_work

export PHYSICAL_ONLY_CELLS = $(FILL_CELLS) $(ECO_FILL_CELLS) sg13g2_decap_*

VIEW_CORNERS = slow fast
VIEW_MODES   = func shift
VIEW_LOGS    = $(VIEWS_WORK)/logs
FINAL_ODB    = $(FINAL_DIR)/$(DESIGN_NAME).odb

LAYOUT_VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v _logic.v)
MODEL_VIEWS  = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
SPEF_VIEWS   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
TIMING_VIEWS = $(MODEL_VIEWS) $(SPEF_VIEWS)
SDC_VIEWS    = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
VIEW_SCRIPTS = flow/views_common.tcl $(COMMON)

views: $(VIEWS_DIR)/$(DESIGN_NAME).gds $(LAYOUT_VIEWS) $(TIMING_VIEWS) $(SDC_VIEWS)

# ----------------------------------------------------------------------------
# Sessions side by side
# ----------------------------------------------------------------------------

# $(call run_pair,SCRIPT,VARIABLE,FIRST,SECOND,LOG): one session for each
# value, both run even when one fails
define run_pair
	mkdir -p $(VIEW_LOGS)
	$(2)=$(3) $(REPORT_RUN) $(1) > $(VIEW_LOGS)/$(5)_$(3).log 2>&1 & \
	first_job=$$!; first=0; second=0; \
	$(2)=$(4) $(REPORT_RUN) $(1) > $(VIEW_LOGS)/$(5)_$(4).log 2>&1 || second=$$?; \
	wait $$first_job || first=$$?; \
	tail -n 4 $(VIEW_LOGS)/$(5)_$(3).log $(VIEW_LOGS)/$(5)_$(4).log; \
	test $$first -eq 0 && test $$second -eq 0
endef

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

# The final stage writes the GDS with fill
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(LAYOUT_VIEWS) &: $(FINAL_ODB) flow/write_views.tcl flow/lef_antenna.tcl $(VIEW_SCRIPTS)
	mkdir -p $(VIEW_LOGS)
	$(PNR_RUN) flow/write_views.tcl 2>&1 | tee $(VIEW_LOGS)/layout.log

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc,
# so the models are written from a copy of mode func without it
MODEL_SDC = $(VIEWS_WORK)/sdc/$(DESIGN_NAME)_func.sdc

$(MODEL_SDC) $(VIEWS_WORK)/sdc/$(DESIGN_NAME)_common.sdc &: $(FUNC_SDC_FILE) constraints/$(DESIGN_NAME)_common.sdc
	mkdir -p $(VIEWS_WORK)/sdc
	cp $(FUNC_SDC_FILE) $(MODEL_SDC)
	sed '/^set_driving_cell /d' constraints/$(DESIGN_NAME)_common.sdc > $(VIEWS_WORK)/sdc/$(DESIGN_NAME)_common.sdc
	! cmp -s constraints/$(DESIGN_NAME)_common.sdc $(VIEWS_WORK)/sdc/$(DESIGN_NAME)_common.sdc
	! grep -n set_driving_cell $(VIEWS_WORK)/sdc/*.sdc

WRITTEN_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(DESIGN_NAME)_$(corner).written.lib)

$(WRITTEN_MODELS) $(SPEF_VIEWS) &: $(FINAL_ODB) $(MODEL_SDC) flow/write_timing_model.tcl $(VIEW_SCRIPTS)
	$(call run_pair,flow/write_timing_model.tcl,VIEWS_CORNER,$(word 1,$(VIEW_CORNERS)),$(word 2,$(VIEW_CORNERS)),model)

$(SDC_VIEWS) &: $(FINAL_ODB) $(SDC_SOURCES) flow/write_sdc.tcl $(VIEW_SCRIPTS)
	$(call run_pair,flow/write_sdc.tcl,VIEWS_MODE,$(word 1,$(VIEW_MODES)),$(word 2,$(VIEW_MODES)),sdc)

# ----------------------------------------------------------------------------
# Reset arcs
# ----------------------------------------------------------------------------

# The writer drops the reset pins' maximum delay and removal waiver, which
# end on registers. Their setup tables are moved to the flat design's slack
# under the func constraints, and their hold arcs are dropped.
RESET_ARCS_FLAT    = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/reset_arcs_$(corner).txt)
RESET_ARCS_SCRIPTS = flow/reset_arcs.tcl flow/model_wrapper.tcl $(FUNC_SDC_FILE) constraints/$(DESIGN_NAME)_common.sdc \
                     $(VIEW_SCRIPTS)

$(RESET_ARCS_FLAT): export RESET_ARCS_SIDE = flat
$(RESET_ARCS_FLAT) &: $(FINAL_ODB) $(SPEF_VIEWS) $(RESET_ARCS_SCRIPTS)
	$(call run_pair,flow/reset_arcs.tcl,VIEWS_CORNER,$(word 1,$(VIEW_CORNERS)),$(word 2,$(VIEW_CORNERS)),reset_flat)

$(MODEL_VIEWS): export RESET_ARCS_SIDE = model
$(MODEL_VIEWS) &: $(WRITTEN_MODELS) $(RESET_ARCS_FLAT) $(VIEWS_DIR)/$(DESIGN_NAME).v $(RESET_ARCS_SCRIPTS)
	$(call run_pair,flow/reset_arcs.tcl,VIEWS_CORNER,$(word 1,$(VIEW_CORNERS)),$(word 2,$(VIEW_CORNERS)),reset_model)

# ----------------------------------------------------------------------------
# Model check
# ----------------------------------------------------------------------------

# Each port group's worst slack through the model against the flat routed
# design, one corner a session. The model differs from the flat design by
# its tables' interpolation alone. The tolerance is a fifth of the 0.1 ns
# hold margin that repair keeps, so a model within it hides no hold miss
# that the margin would catch.
CHECK_MODEL_DIR       ?= $(VIEWS_WORK)/check_model
CHECK_MODEL_TOLERANCE ?= 0.020
export CHECK_MODEL_TOLERANCE

CHECK_MODEL_FLAT   = $(CHECK_MODEL_DIR)/flat_$(1).txt
CHECK_MODEL_REPORT = $(CHECK_MODEL_DIR)/model_$(1).txt

define check_model_corner
$(call CHECK_MODEL_FLAT,$(1)): $(FINAL_ODB) $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef scripts/check_timing_model.tcl \
                               flow/model_wrapper.tcl $(FUNC_SDC_FILE) $(VIEW_SCRIPTS)
	mkdir -p $(CHECK_MODEL_DIR)
	CHECK_SIDE=flat CHECK_CORNER=$(1) CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef CHECK_FLAT=$$@ \
	  $(PNR_RUN) scripts/check_timing_model.tcl > $(CHECK_MODEL_DIR)/flat_$(1).log 2>&1 || \
	  { tail -n 20 $(CHECK_MODEL_DIR)/flat_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call check_model_corner,$(corner))))

# $(call check_model,CORNER,MODEL,REPORT,LOG)
define check_model
	CHECK_SIDE=model CHECK_CORNER=$(1) CHECK_MODEL=$(2) CHECK_FLAT=$(call CHECK_MODEL_FLAT,$(1)) \
	  CHECK_REPORT=$(3) $(PNR_RUN) scripts/check_timing_model.tcl > $(4) 2>&1
endef

check-model: $(foreach corner,$(VIEW_CORNERS),$(call CHECK_MODEL_FLAT,$(corner)) $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
             $(VIEWS_DIR)/$(DESIGN_NAME).v
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(call check_model,$$corner,$(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib,$(call CHECK_MODEL_REPORT,$$corner),$(CHECK_MODEL_DIR)/model_$$corner.log) \
	    || status=1; \
	  cat $(call CHECK_MODEL_REPORT,$$corner) || status=1; \
	  grep '^check-model' $(CHECK_MODEL_DIR)/model_$$corner.log || status=1; \
	done; \
	exit $$status

# Bad copies of the slow model, each of which must fail the check. A restore
# puts back the written model's arcs of one type at a reset pin.
MODEL_FAULTS      = shift:out_tvalid:rising_edge remove:cur_tready:rising_edge \
                    restore:core_rst_n:setup_rising restore:apb_rst_n:setup_rising restore:core_rst_n:hold_rising
MODEL_FAULT_DIR   = $(CHECK_MODEL_DIR)/faults
MODEL_FAULT_CHECK = ^check-model: slow .* (beyond the tolerance|on one side only)
WRITTEN_SLOW      = $(VIEWS_WORK)/$(DESIGN_NAME)_slow.written.lib

check-model-faults: $(call CHECK_MODEL_FLAT,slow) $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(VIEWS_DIR)/$(DESIGN_NAME).v \
                    $(WRITTEN_SLOW) tests/faults/model_fault.py
	mkdir -p $(MODEL_FAULT_DIR)
	status=0; \
	for fault in $(MODEL_FAULTS); do \
	  IFS=: read -r kind pin arc <<< "$$fault"; \
	  model=$(MODEL_FAULT_DIR)/$${kind}_$${pin}_$${arc}.lib; \
	  report=$(MODEL_FAULT_DIR)/$${kind}_$${pin}_$${arc}.txt; \
	  log=$(MODEL_FAULT_DIR)/$${kind}_$${pin}_$${arc}.log; \
	  action=--$$kind; \
	  if [ $$kind = restore ]; then action="--restore $(WRITTEN_SLOW)"; fi; \
	  python3 tests/faults/model_fault.py $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $$model \
	    --pin $$pin --arc $$arc $$action || exit 1; \
	  if $(call check_model,slow,$$model,$$report,$$log); then \
	    echo "check-model-faults: the check passed with $$kind of $$arc at $$pin"; status=1; \
	  elif grep -qE '$(MODEL_FAULT_CHECK)' $$log; then \
	    echo "check-model-faults: the check failed with $$kind of $$arc at $$pin"; \
	    grep -m 3 -E '$(MODEL_FAULT_CHECK)' $$log; \
	  else \
	    echo "check-model-faults: the check failed with $$kind of $$arc at $$pin, but not on '$(MODEL_FAULT_CHECK)'"; \
	    tail -n 5 $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The abstract, the timing models and the constraints are kept in views/,
# and sign-off compares them with the ones just built
PUBLISHED_VIEWS = $(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).lib) \
                  $(foreach mode,$(VIEW_MODES),$(DESIGN_NAME)_$(mode).sdc)

.PHONY: publish-views
publish-views: $(addprefix $(VIEWS_DIR)/,$(PUBLISHED_VIEWS))
	mkdir -p views
	cp $^ views/
