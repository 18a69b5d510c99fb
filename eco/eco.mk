# ----------------------------------------------------------------------------
# eco.mk  Release 1.3.1 change in metal on the release 1.3 layout
# ----------------------------------------------------------------------------

ECO_DIR     = build/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)

.PHONY: eco-src eco-synth eco-layout eco-base-faults eco-views eco-checks eco-function signoff-eco ci-eco eco-taps eco-taps-faults eco-picture

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# Release 1.3's RTL, bench and design file with the change applied. The copy's
# design file names the copied files, so that sign-off reads the patched ones.
$(ECO_SRC)/design.json: design.json $(wildcard rtl/*.sv) $(wildcard tb/*) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch; done
	sed -i -e 's|"rtl/|"$(ECO_SRC)/rtl/|g' -e 's|"tb/|"$(ECO_SRC)/tb/|g' $(ECO_SRC)/design.json

eco-src: $(ECO_SRC)/design.json

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------

# The patched RTL with the flow's synthesis settings, only as the reference
# of the change's equivalence check
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_RTL       = $(ECO_SRC)/rtl/tnr_pkg.sv $(filter-out %/tnr_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

$(ECO_SYNTH_DIR)/tnr.v: $(ECO_SRC)/design.json $(SDC_SOURCES) tools/synth.tcl tools/tools.mk flow/config.mk
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_SOURCES="$(ECO_SRC)/rtl/tnr_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v /tnr_pkg.sv)" \
	  SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH_DIR)/tnr.v

# ----------------------------------------------------------------------------
# Change in metal
# ----------------------------------------------------------------------------

ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_FILES     = $(addprefix $(ECO_FINAL_DIR)/$(DESIGN_NAME).,odb def v gds)
ECO_SCRIPTS   = eco/metal_eco.sh eco/metal_eco.py eco/layout_db.py eco/route_branches.tcl eco/finish.tcl \
                eco/base_fingerprint.txt scripts/fingerprint_layout.py flow/metal_fill.tcl $(FILL_RULES)

export ECO_FILL_LAYERS = Metal1 Metal2 Metal3

# Release 1.3's final layout, named apart from FINAL_DIR, which the views
# and checks of the change set to the changed layout
ECO_BASE_DEF = build/final/$(DESIGN_NAME).def

$(ECO_FILES) &: $(ECO_BASE_DEF) $(ECO_SCRIPTS)
	ECO_LAYOUT_RUN="$(PNR_RUN)" eco/metal_eco.sh $(ECO_BASE_DEF) $(ECO_DIR)

eco-layout: $(ECO_FILES)

# A base with one cell moved by a site must be refused before any change
ECO_FAULT_DIR = $(ECO_DIR)/faults

eco-base-faults: eco/metal_eco.sh
	rm -rf $(ECO_FAULT_DIR)
	mkdir -p $(ECO_FAULT_DIR)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r'(\n    - \S+ \S+ \+ PLACED \( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1); \
	  open(sys.argv[2], 'w').write(text)" $(ECO_BASE_DEF) $(ECO_FAULT_DIR)/moved.def
	! cmp -s $(ECO_BASE_DEF) $(ECO_FAULT_DIR)/moved.def
	if ECO_LAYOUT_RUN="$(PNR_RUN)" eco/metal_eco.sh $(ECO_FAULT_DIR)/moved.def $(ECO_FAULT_DIR)/out \
	     > $(ECO_FAULT_DIR)/moved.log 2>&1; then \
	  echo "eco-base-faults: a moved cell was not refused"; exit 1; \
	fi
	grep -q 'change refused' $(ECO_FAULT_DIR)/moved.log
	grep -m 3 -e '^ *instances' -e 'differ' -e 'refused' $(ECO_FAULT_DIR)/moved.log
	test ! -e $(ECO_FAULT_DIR)/out/work/patched.def
	echo "eco-base-faults: moved base refused"

# ----------------------------------------------------------------------------
# Views and checks of the changed layout
# ----------------------------------------------------------------------------

ECO_VIEWS_DIR   = $(ECO_DIR)/views
ECO_USED        = $(ECO_DIR)/used_spares.txt
ECO_SIGNOFF_OUT = build/signoff/tnr-eco

eco-views: $(ECO_FILES)
	$(MAKE) views check-model FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	  VIEWS_WORK=$(ECO_VIEWS_DIR)_work CHECK_MODEL_DIR=$(ECO_VIEWS_DIR)_work/check_model

# Patched bench, model and sign-off's function checks on the patched copy
eco-function: $(ECO_SRC)/design.json
	signoff run eco/tnr.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/eco_function

# Base fingerprint, spares and revision, scan chains and the stall path on
# the changed layout. Every check runs, and any failure fails the whole.
eco-checks: $(ECO_FILES)
	status=0; \
	$(MAKE) fingerprint-check FINGERPRINT_DIR=$(ECO_DIR)/fingerprint || status=1; \
	$(MAKE) eco-base-faults || status=1; \
	$(MAKE) spares SPARES_DB=$(ECO_FINAL_DIR)/$(DESIGN_NAME).odb SPARES_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN_NAME).v \
	  SPARES_USED=$(ECO_USED) SPARES_REVISION=0x02 SPARES_DIR=$(ECO_DIR)/spares || status=1; \
	$(MAKE) check-routed ROUTED_DEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def SCAN_USED_SPARES=$(ECO_USED) || status=1; \
	$(MAKE) scan-sim SCAN_STAGE=$(ECO_FINAL_DIR)/$(DESIGN_NAME).odb SCAN_DIR=$(ECO_DIR)/scan \
	  SCAN_USED_SPARES=$(ECO_USED) || status=1; \
	$(MAKE) check-xbus check-stall report-stall ROUTED_DEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def \
	  CHECK_DIR=$(ECO_DIR)/checks || status=1; \
	exit $$status

# Slew of every net that gained a pin, and the flag's shift hold and setup,
# at both corners in mode shift and at the slow corner in mode func
ECO_TAPS_DIR = $(ECO_DIR)/taps
ECO_TAPS     = shift:fast shift:slow func:slow

eco-taps: eco/report_taps.tcl $(ECO_FILES)
	mkdir -p $(ECO_TAPS_DIR)
	status=0; \
	for run in $(ECO_TAPS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  TAPS_MODE=$$mode TAPS_CORNER=$$corner TAPS_DEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def \
	  TAPS_SPEF=$(ECO_TAPS_DIR)/taps_$${mode}_$$corner.spef TAPS_REPORT=$(ECO_TAPS_DIR)/taps_$${mode}_$$corner.txt \
	  TAPS_CONNECTIONS=$(ECO_DIR)/work/connections.txt TAPS_FLAG=$(SPARE_PREFIX)27_flop0 \
	    $(VIEW_RUN) eco/report_taps.tcl > $(ECO_TAPS_DIR)/taps_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h -e '^report_taps' -e '^Error' $(ECO_TAPS_DIR)/taps_$${mode}_$$corner.log; \
	done; \
	exit $$status

# Limits cut below the measured slews, and a net that the layout lacks, must
# each fail the report
eco-taps-faults: eco/report_taps.tcl $(ECO_FILES)
	mkdir -p $(ECO_TAPS_DIR)/faults
	grep -v '^eco_refused_n ' $(ECO_DIR)/work/connections.txt > $(ECO_TAPS_DIR)/faults/connections.txt
	echo 'eco_absent origin=none' >> $(ECO_TAPS_DIR)/faults/connections.txt
	for fault in limits net; do \
	  limits=; connections=$(ECO_DIR)/work/connections.txt; \
	  if [ $$fault = limits ]; then limits='clock 0.01 data 0.01'; reason='nets over their limit'; \
	  else connections=$(ECO_TAPS_DIR)/faults/connections.txt; reason='no net eco_absent'; fi; \
	  if TAPS_MODE=shift TAPS_CORNER=fast TAPS_DEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def TAPS_LIMITS="$$limits" \
	     TAPS_SPEF=$(ECO_TAPS_DIR)/faults/$$fault.spef TAPS_REPORT=$(ECO_TAPS_DIR)/faults/$$fault.txt \
	     TAPS_CONNECTIONS=$$connections TAPS_FLAG=$(SPARE_PREFIX)27_flop0 \
	     $(VIEW_RUN) eco/report_taps.tcl > $(ECO_TAPS_DIR)/faults/$$fault.log 2>&1; then \
	    echo "eco-taps-faults: report passed with fault $$fault"; exit 1; \
	  fi; \
	  grep -q "$$reason" $(ECO_TAPS_DIR)/faults/$$fault.log || { echo "eco-taps-faults: $$fault failed, but not on '$$reason'"; exit 1; }; \
	  echo "eco-taps-faults: report failed with fault $$fault: $$reason"; \
	done

# Everything from the sources: release 1.3's layout, the change, its views,
# the sign-off of the change, and on its results the figures of the layout
signoff-eco: $(ECO_FILES) $(ECO_SYNTH_DIR)/tnr.v
	status=0; \
	$(MAKE) eco-views || status=1; \
	signoff run eco/tnr.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-taps eco-taps-faults || status=1; \
	$(MAKE) em EM_SIGNOFF_RUN=$(ECO_SIGNOFF_OUT) EM_DEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def EM_DIR=$(ECO_DIR)/em || status=1; \
	$(MAKE) count COUNT_STAGE=$(ECO_FINAL_DIR)/$(DESIGN_NAME).odb COUNT_OUT=$(ECO_DIR)/count COUNT_USED_SPARES=$(ECO_USED) \
	  COUNT_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics COUNT_POWER=$(ECO_SIGNOFF_OUT)/power/instances.tsv || status=1; \
	exit $$status

# The change on the base that CI has built: patched bench on the RTL, the
# change itself and its checks
ci-eco: $(ECO_SRC)/design.json
	status=0; \
	signoff run eco/tnr.toml -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/eco_bench || status=1; \
	$(MAKE) eco-layout || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# Picture of the branches over group 27 and the register block's flops
eco-picture: eco/draw_change.py $(ECO_FILES)
	python3 eco/draw_change.py $(ECO_FINAL_DIR)/$(DESIGN_NAME).def --branches $(ECO_DIR)/work/branches.txt \
	  --lef $(TECH_LEF) --lef $(SC_LEF) $(addprefix --lef ,$(ADDITIONAL_LEFS)) \
	  --area 1290 0 1480 115 --width 1100 --out doc/images/tnr_change.png
