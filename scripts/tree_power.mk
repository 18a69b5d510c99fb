# ----------------------------------------------------------------------------
# tree_power.mk  Clock tree power of a tree-stage layout
# ----------------------------------------------------------------------------

.PHONY: tree-power tree-power-faults

TREE_POWER_ODB       ?= $(FLOW_DIR)/9_cts.odb
TREE_POWER_RUN       ?= build/signoff/$(DESIGN_NAME)
TREE_POWER_OUT       ?= build/tree_power
TREE_POWER_ROUTED    ?=
TREE_POWER_TREE_PINS ?= propagate
TREE_POWER_THREADS   ?= 2

# Reads the tree stage and a finished sign-off run, and never rebuilds
# either. Give TREE_POWER_ROUTED a routed power table of the same tree to
# set the routed power of the same cells beside the estimate, and
# TREE_POWER_TREE_PINS=apply to give the tree's own buffers and inverters
# the activity of their namesakes in the run.
tree-power: scripts/tree_power.tcl $(COMMON)
	mkdir -p $(TREE_POWER_OUT)
	rm -f $(TREE_POWER_OUT)/report.txt $(TREE_POWER_OUT)/summary.txt $(TREE_POWER_OUT)/cells.tsv
	TREE_POWER_ODB=$(TREE_POWER_ODB) TREE_POWER_RUN=$(TREE_POWER_RUN) \
	TREE_POWER_ROUTED=$(TREE_POWER_ROUTED) TREE_POWER_THREADS=$(TREE_POWER_THREADS) \
	TREE_POWER_TREE_PINS=$(TREE_POWER_TREE_PINS) TREE_POWER_REPORT=$(TREE_POWER_OUT)/report.txt \
	TREE_POWER_SUMMARY=$(TREE_POWER_OUT)/summary.txt TREE_POWER_CELLS=$(TREE_POWER_OUT)/cells.tsv \
	  $(REPORT_RUN) scripts/tree_power.tcl > $(TREE_POWER_OUT)/tree_power.log 2>&1 || \
	  { grep -h -e '^tree_power' -e '^Error' $(TREE_POWER_OUT)/tree_power.log; exit 1; }
	grep -h '^tree_power' $(TREE_POWER_OUT)/tree_power.log
	sed -n '/Clock tree power at/,$$p' $(TREE_POWER_OUT)/report.txt

# Bad copies of a good run's inputs, each of which must fail the estimate
# for its own reason. Unchanged inputs are linked, not copied.
TREE_POWER_FAULT_DIR  ?= $(TREE_POWER_OUT)/faults
TREE_POWER_FAULT_CASES = no_database no_run activity_missing activity_cut activity_short \
                         activity_range activity_no_gclk activity_no_clock liberty_missing routed_cut

tree-power-faults: scripts/tree_power.tcl
	@test -r $(TREE_POWER_ODB) -a -r $(TREE_POWER_RUN)/activity/activity.tcl -a \
	  -r $(TREE_POWER_RUN)/power/power.tcl -a -r $(TREE_POWER_RUN)/power/instances.tsv || \
	  { echo "tree-power-faults: give TREE_POWER_ODB and TREE_POWER_RUN, a good sign-off run"; exit 1; }
	@run=$(abspath $(TREE_POWER_RUN)); status=0; \
	gclk=$$(awk '/\.GCLK\)" / { print; exit }' $$run/activity/activity.tcl); \
	test -n "$$gclk" || { echo "tree-power-faults: no clock gate output in $$run/activity/activity.tcl"; exit 1; }; \
	for fault in $(TREE_POWER_FAULT_CASES); do \
	  folder=$(TREE_POWER_FAULT_DIR)/$$fault; \
	  rm -rf $$folder; \
	  mkdir -p $$folder/run/activity $$folder/run/power; \
	  odb=$(TREE_POWER_ODB); use_run=$$folder/run; routed=; \
	  activity=$$folder/run/activity/activity.tcl; script=$$folder/run/power/power.tcl; \
	  case $$fault in \
	    no_database) \
	      odb=$$folder/missing.odb; reason='no database at' ;; \
	    no_run) \
	      use_run=$$folder/missing; reason='no sign-off run folder at' ;; \
	    activity_missing) \
	      reason='no activity file at' ;; \
	    activity_cut) \
	      awk '!cut && /_\.CLK\)" / { sub(/ [^ ]+$$/, ""); cut = 1 } 1' $$run/activity/activity.tcl > $$activity; \
	      reason='unread activity line' ;; \
	    activity_short) \
	      grep '^set ' $$run/activity/activity.tcl > $$activity; \
	      reason='ends before its setting code' ;; \
	    activity_range) \
	      awk '!cut && /_\.CLK\)" / { sub(/\{[^ ]+/, "{-1"); cut = 1 } 1' $$run/activity/activity.tcl > $$activity; \
	      reason='activity out of range' ;; \
	    activity_no_gclk) \
	      grep -v -F -x "$$gclk" $$run/activity/activity.tcl > $$activity; \
	      reason='no activity for clock gate pin' ;; \
	    activity_no_clock) \
	      awk '!cut && /_\.CLK\)" / { cut = 1; next } 1' $$run/activity/activity.tcl > $$activity; \
	      reason='no activity for register clock pin' ;; \
	    liberty_missing) \
	      sed 's|set ::so::libs \[list "[^"]*"|set ::so::libs [list "'$$folder'/missing.lib"|' \
	        $$run/power/power.tcl > $$script; \
	      reason='no Liberty file at' ;; \
	    routed_cut) \
	      routed=$$folder/instances.tsv; \
	      head -n 40 $$run/power/instances.tsv > $$routed; \
	      sed -n 41p $$run/power/instances.tsv | cut -f 1-5 >> $$routed; \
	      reason='fields, wanted 6' ;; \
	  esac; \
	  test -e $$activity || test $$fault = activity_missing || ln -s $$run/activity/activity.tcl $$activity; \
	  test -e $$script || ln -s $$run/power/power.tcl $$script; \
	  ln -s $$run/power/ports.sdc $$folder/run/power/ports.sdc; \
	  if TREE_POWER_ODB=$$odb TREE_POWER_RUN=$$use_run TREE_POWER_ROUTED=$$routed \
	     TREE_POWER_THREADS=$(TREE_POWER_THREADS) TREE_POWER_TREE_PINS=propagate TREE_POWER_REPORT=$$folder/report.txt \
	     TREE_POWER_SUMMARY=$$folder/summary.txt TREE_POWER_CELLS=$$folder/cells.tsv \
	     $(REPORT_RUN) scripts/tree_power.tcl > $$folder.log 2>&1; then \
	    echo "tree-power-faults: estimate passed with fault $$fault"; status=1; \
	  elif grep -q "^tree_power: .*$$reason" $$folder.log; then \
	    echo "tree-power-faults: estimate failed with fault $$fault"; \
	    grep -m 1 "^tree_power: .*$$reason" $$folder.log; \
	  else \
	    echo "tree-power-faults: estimate failed with fault $$fault, but not on '$$reason'"; status=1; \
	  fi; \
	done; \
	exit $$status
