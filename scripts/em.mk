# ----------------------------------------------------------------------------
# em.mk  Electromigration check of a sign-off run
# ----------------------------------------------------------------------------

.PHONY: em em-faults

EM_SIGNOFF_RUN ?= build/signoff/$(DESIGN_NAME)
EM_DEF         ?= $(FINAL_DIR)/$(DESIGN_NAME).def
EM_DIR         ?= build/em
EM_THREADS     ?= 2
EM_CLOCKS      ?= core_clk apb_clk
EM_ACTIVE      ?= 200

# Sign-off's typical power reads the platform's cell Liberty, so the fast
# corner takes the platform's too
EM_TYP_LIBS  ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
EM_FAST_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
EM_TYP_SPEF  ?= parasitics/typ_1p20V_25C.spef
EM_FAST_SPEF ?= parasitics/fast_1p32V_m40C.spef

EM_LEFS    = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
EM_LABELS  = --label EM_SIGNOFF_RUN=$(EM_SIGNOFF_RUN) --label EM_DEF=$(EM_DEF) --label EM_DIR=$(EM_DIR) \
             --label TECH_LEF=$(TECH_LEF) --label SC_LEF=$(SC_LEF) --label ADDITIONAL_LEFS=$(ADDITIONAL_LEFS) \
             --label PLATFORM_DIR=$(PLATFORM_DIR) --label KIT_DIR=$(KIT_DIR)

# Power of both corners into folder $(1), the fast one with the net loads
define em_power_runs
	mkdir -p $(1)
	@export EM_LEFS="$(EM_LEFS)" EM_DEF=$(EM_DEF) EM_ACTIVITY=$(EM_SIGNOFF_RUN)/activity/activity.tcl \
	       EM_PORTS_SDC=$(EM_SIGNOFF_RUN)/power/ports.sdc; \
	EM_CORNER=typ EM_LIBS="$(EM_TYP_LIBS)" EM_SPEF=$(EM_SIGNOFF_RUN)/$(EM_TYP_SPEF) \
	EM_POWER_OUT=$(1)/power_typ.txt $(PNR_RUN) scripts/em_power.tcl > $(1)/power_typ.log 2>&1 & typ=$$!; \
	EM_CORNER=fast EM_LIBS="$(EM_FAST_LIBS)" EM_SPEF=$(EM_SIGNOFF_RUN)/$(EM_FAST_SPEF) \
	EM_POWER_OUT=$(1)/power_fast.txt EM_NETS_OUT=$(1)/nets_fast.tsv EM_SDC=$(FUNC_SDC_FILE) \
	EM_CLOCKS="$(EM_CLOCKS)" $(PNR_RUN) scripts/em_power.tcl > $(1)/power_fast.log 2>&1 & fast=$$!; \
	status=0; wait $$typ || status=1; wait $$fast || status=1; \
	grep -h '^em_power' $(1)/power_typ.log $(1)/power_fast.log; \
	if [ $$status != 0 ]; then grep -h -e '^Error' -e '^\[ERROR' $(1)/power_typ.log $(1)/power_fast.log; exit 1; fi
endef

EM_CHECK = python3 scripts/em_report.py --cell-lef $(SC_LEF) $(ADDITIONAL_LEFS) --spef $(EM_FAST_SPEF) \
           --active $(EM_ACTIVE) $(EM_LABELS)

em em-faults: THREADS = $(EM_THREADS)

# Reads a finished sign-off run and never starts one. The power runs take
# seconds and always run again, so that a report never mixes two runs.
em: scripts/em_report.py scripts/em_power.tcl
	@test -d $(EM_SIGNOFF_RUN) || { echo "em: no sign-off run at EM_SIGNOFF_RUN=$(EM_SIGNOFF_RUN)"; exit 1; }
	$(call em_power_runs,$(EM_DIR))
	$(EM_CHECK) --def $(EM_DEF) --tech-lef $(TECH_LEF) --run $(EM_SIGNOFF_RUN) --power-typ $(EM_DIR)/power_typ.txt \
	  --power-fast $(EM_DIR)/power_fast.txt --nets $(EM_DIR)/nets_fast.tsv --report $(EM_DIR)/em_report.txt
	@echo "em: report in $(EM_DIR)/em_report.txt"

# Bad copies of a good run's inputs, each of which must fail the check for
# its own reason. Unchanged inputs are linked, not copied. The cases run
# side by side, each on one thread, after the power run's case, which
# starts the timer with more.
EM_FAULT_DIR  ?= $(EM_DIR)/faults
EM_FAULT_JOBS ?= 3
EM_FAULT_CASES = power_no_activity current_high current_cut current_missing lef_no_limit def_narrow toggle_high

em-faults: scripts/em_report.py scripts/em_power.tcl
	@test -r $(EM_SIGNOFF_RUN)/ir/VDD.current.csv -a -r $(EM_DEF) || \
	  { echo "em-faults: give EM_SIGNOFF_RUN and EM_DEF, a good sign-off run"; exit 1; }
	$(call em_power_runs,$(EM_FAULT_DIR))
	@run=$(abspath $(EM_SIGNOFF_RUN)); base=$(EM_FAULT_DIR); \
	for fault in $(EM_FAULT_CASES); do \
	  while [ $$(jobs -rp | wc -l) -ge $(EM_FAULT_JOBS) ]; do wait -n || true; done; \
	  folder=$$base/$$fault; \
	  rm -rf $$folder; \
	  mkdir -p $$folder/run/ir $$folder/run/activity $$folder/run/parasitics $$folder/run/power; \
	  def=$(EM_DEF); lef=$(TECH_LEF); drop=; \
	  case $$fault in \
	    current_high) \
	      awk -F, -v OFS=, 'NR == 2 { $$7 = "1.000e+00" } 1' $$run/ir/VDD.current.csv > $$folder/run/ir/VDD.current.csv; \
	      reason='Metal1 ratio' ;; \
	    current_cut) \
	      awk -F, -v OFS=, 'NR == 1000 { NF = 6 } 1' $$run/ir/VSS.current.csv > $$folder/run/ir/VSS.current.csv; \
	      reason='VSS.current.csv:1000: unread line' ;; \
	    current_missing) \
	      drop=ir/VSS.current.csv; \
	      reason='no current file of VSS' ;; \
	    lef_no_limit) \
	      lef=$$folder/tech.lef; \
	      awk '/^LAYER Metal1/ { inside = 1 } inside && /DCCURRENTDENSITY/ { next } /^END Metal1/ { inside = 0 } 1' \
	        $(TECH_LEF) > $$lef; \
	      reason='Metal1 carries current and has no DCCURRENTDENSITY' ;; \
	    def_narrow) \
	      def=$$folder/narrow.def; \
	      awk '!done && /NEW Metal1 440 \+ SHAPE FOLLOWPIN/ { sub(/Metal1 440/, "Metal1 4"); done = 1 } 1' $(EM_DEF) > $$def; \
	      reason='Metal1 ratio' ;; \
	    toggle_high) \
	      sed 's/^\(set "::so::activity(core_clk)" {\)[^ ]*/\12.8e+11/' \
	        $$run/activity/activity.tcl > $$folder/run/activity/activity.tcl; \
	      reason='clock net core_clk ratio' ;; \
	    power_no_activity) \
	      drop=activity/activity.tcl; \
	      reason='no input file at' ;; \
	  esac; \
	  for file in ir/VDD.current.csv ir/VSS.current.csv ir/VDD.log ir/VSS.log activity/activity.tcl \
	              $(EM_FAST_SPEF) $(EM_TYP_SPEF) power/ports.sdc; do \
	    test -e $$folder/run/$$file -o "$$file" = "$$drop" || ln -s $$run/$$file $$folder/run/$$file; \
	  done; \
	  ( if [ $$fault = power_no_activity ]; then \
	      EM_CORNER=typ EM_LEFS="$(EM_LEFS)" EM_DEF=$$def EM_LIBS="$(EM_TYP_LIBS)" \
	      EM_SPEF=$$folder/run/$(EM_TYP_SPEF) EM_PORTS_SDC=$$folder/run/power/ports.sdc \
	      EM_ACTIVITY=$$folder/run/activity/activity.tcl EM_POWER_OUT=$$folder/power_typ.txt \
	        $(PNR_RUN) scripts/em_power.tcl; \
	    else \
	      $(EM_CHECK) --def $$def --tech-lef $$lef --run $$folder/run \
	        --power-typ $$base/power_typ.txt --power-fast $$base/power_fast.txt --nets $$base/nets_fast.tsv \
	        --report $$folder/em_report.txt; \
	    fi > $$folder.log 2>&1 && code=0 || code=$$?; echo $$code > $$folder.status; \
	    echo "$$reason" > $$folder.reason ) & \
	done; \
	wait; status=0; \
	for fault in $(EM_FAULT_CASES); do \
	  folder=$$base/$$fault; reason=$$(cat $$folder.reason); \
	  if [ "$$(cat $$folder.status)" = 0 ]; then \
	    echo "em-faults: check passed with fault $$fault"; status=1; \
	  elif grep -q -F "$$reason" $$folder.log && grep -q '^em_\(report\|power\): ' $$folder.log; then \
	    echo "em-faults: check failed with fault $$fault"; \
	    grep -m 1 -F "$$reason" $$folder.log; \
	  else \
	    echo "em-faults: check failed with fault $$fault, but not on '$$reason'"; status=1; \
	  fi; \
	done; \
	exit $$status
