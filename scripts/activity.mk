# ----------------------------------------------------------------------------
# activity.mk  Clock and data activity of the register groups
# ----------------------------------------------------------------------------

.PHONY: activity activity-faults

ACTIVITY_RUN    ?= build/signoff/$(DESIGN_NAME)
ACTIVITY_OUT    ?= build/activity
ACTIVITY_REPORT  = $(ACTIVITY_OUT)/activity.txt

# Reads a finished sign-off run and never starts one
activity: scripts/activity_report.py
	mkdir -p $(ACTIVITY_OUT)
	python3 scripts/activity_report.py $(ACTIVITY_RUN) $(ACTIVITY_REPORT)
	sed -n '/^Summary/,$$p' $(ACTIVITY_REPORT)

# Bad copies of a good run's inputs, each of which must fail the report for
# its own reason. Unchanged inputs are linked, not copied.
ACTIVITY_FAULT_DIR  ?= $(ACTIVITY_OUT)/faults
ACTIVITY_FAULT_CASES = activity_missing activity_cut activity_no_q power_missing power_empty power_parts

activity-faults: scripts/activity_report.py
	@test -r $(ACTIVITY_RUN)/activity/activity.tcl -a -r $(ACTIVITY_RUN)/power/instances.tsv || \
	  { echo "activity-faults: give ACTIVITY_RUN, a good sign-off run"; exit 1; }
	@run=$(abspath $(ACTIVITY_RUN)); status=0; \
	for fault in $(ACTIVITY_FAULT_CASES); do \
	  folder=$(ACTIVITY_FAULT_DIR)/$$fault; \
	  rm -rf $$folder; \
	  mkdir -p $$folder/layout $$folder/activity $$folder/power; \
	  ln -s $$run/layout/final.v $$folder/layout/final.v; \
	  ln -s $$run/power/power.tcl $$folder/power/power.tcl; \
	  activity=$$folder/activity/activity.tcl; power=$$folder/power/instances.tsv; \
	  case $$fault in \
	    activity_missing) \
	      reason='no activity file' ;; \
	    activity_cut) \
	      awk '!cut && /_\.Q\)" / { sub(/ [^ ]+$$/, ""); cut = 1 } 1' $$run/activity/activity.tcl > $$activity; \
	      reason='unread activity line' ;; \
	    activity_no_q) \
	      awk '!cut && /_\.Q\)" / { cut = 1; next } 1' $$run/activity/activity.tcl > $$activity; \
	      reason='no activity for register output pin' ;; \
	    power_missing) \
	      awk -F '\t' '!cut && $$1 ~ /\$$_DFF/ { cut = 1; next } 1' $$run/power/instances.tsv > $$power; \
	      reason='missing from the power table' ;; \
	    power_empty) \
	      head -n 1 $$run/power/instances.tsv > $$power; \
	      reason='empty power table' ;; \
	    power_parts) \
	      awk -F '\t' -v OFS='\t' 'NR == 2 { $$6 = $$6 + 0.001 } 1' $$run/power/instances.tsv > $$power; \
	      reason='power table parts add up to' ;; \
	  esac; \
	  test -e $$activity || test $$fault = activity_missing || ln -s $$run/activity/activity.tcl $$activity; \
	  test -e $$power || ln -s $$run/power/instances.tsv $$power; \
	  if python3 scripts/activity_report.py $$folder $$folder/activity.txt > $$folder.log 2>&1; then \
	    echo "activity-faults: report passed with fault $$fault"; status=1; \
	  elif grep -q "^activity_report: .*$$reason" $$folder.log; then \
	    echo "activity-faults: report failed with fault $$fault"; \
	    grep -m 1 "^activity_report: " $$folder.log; \
	  else \
	    echo "activity-faults: report failed with fault $$fault, but not on '$$reason'"; status=1; \
	  fi; \
	done; \
	exit $$status
