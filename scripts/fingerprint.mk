# ----------------------------------------------------------------------------
# fingerprint.mk  Fingerprint of the final layout and its check
# ----------------------------------------------------------------------------

.PHONY: fingerprint fingerprint-check fingerprint-faults

FINGERPRINT_DEF  ?= $(FINAL_DIR)/$(DESIGN_NAME).def
FINGERPRINT_DIR  ?= build/fingerprint
FINGERPRINT_BASE ?= eco/base_fingerprint.txt
FINGERPRINT_LEFS ?= $(TECH_LEF)

FINGERPRINT = python3 scripts/fingerprint_layout.py $(addprefix --lef ,$(FINGERPRINT_LEFS))

# Reads the final DEF and never rebuilds it, so it is no prerequisite
fingerprint: scripts/fingerprint_layout.py
	$(FINGERPRINT) $(FINGERPRINT_DEF) --out $(FINGERPRINT_DIR)/base.txt

fingerprint-check: scripts/fingerprint_layout.py
	$(FINGERPRINT) $(FINGERPRINT_DEF) --out $(FINGERPRINT_DIR)/check.txt --check $(FINGERPRINT_BASE)

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Each case edits a copy of the good DEF in one place, or takes a file away.
# An edited layout must fail the check on exactly the items that the edit
# names in expected.txt, and a broken input must fail with its reason. The
# good DEF must first pass against its own fingerprint. Copies of cases that
# behave are removed, as each holds the size of the whole DEF.
FINGERPRINT_FAULT_DIR   ?= $(FINGERPRINT_DIR)/faults
FINGERPRINT_FAULT_JOBS  ?= 3
FINGERPRINT_FAULT_CASES  = instance_moved master_changed fill_removed via_renamed via_moved special_shortened \
                           line_garbled count_wrong truncated no_def no_base

# One site is the step of the first row. A count of an edited section is
# kept right, so that only the geometry differs.
FINGERPRINT_PLANT = awk -v fault=$$fault -v keys=$$folder/expected.txt ' \
	  function note(text) { print text > keys } \
	  function via_layers(level, kinds) { \
	    split(kinds, kind, " "); \
	    for (k in kind) { \
	      note("layer Metal" level " " kind[k]); note("layer Via" level " " kind[k]); \
	      note("layer Metal" (level + 1) " " kind[k]) \
	    } \
	  } \
	  /^ROW / && step == "" { step = $$12 } \
	  /^[A-Z]+ [0-9]+ ;$$/ { section = $$1 } \
	  /^END [A-Z]+$$/ { section = "" } \
	  fault == "truncated" && /^NETS [0-9]+ ;$$/ { done = 1; exit } \
	  fault == "count_wrong" && /^COMPONENTS [0-9]+ ;$$/ { $$2 = $$2 + 1; done = 1 } \
	  fault == "instance_moved" && section == "COMPONENTS" && !done && $$5 == "PLACED" { \
	    $$7 = $$7 + step; note("instances"); note("master " $$3 " instances"); done = 1 \
	  } \
	  fault == "master_changed" && section == "COMPONENTS" && $$1 == "-" && !done { \
	    if (first == "") first = $$3; \
	    else if ($$3 != first) { \
	      note("instances"); note("master " $$3 " instances"); note("master " first " instances"); \
	      $$3 = first; done = 1 \
	    } \
	  } \
	  fault == "fill_removed" && /^FILLS [0-9]+ ;$$/ { $$2 = $$2 - 1 } \
	  fault == "fill_removed" && section == "FILLS" && $$1 == "-" && $$2 == "LAYER" && !done { \
	    note("layer " $$3 " shapes"); note("layer " $$3 " fills"); done = 1; next \
	  } \
	  fault == "via_renamed" && section == "NETS" && !done && $$NF ~ /^Via[1-4]_YX$$/ { \
	    level = substr($$NF, 4, 1); $$NF = "Via" level "_XY"; via_layers(level, "shapes nets"); done = 1 \
	  } \
	  fault == "via_moved" && section == "NETS" && !done && $$NF ~ /^Via1_/ && $$3 == "(" { \
	    $$4 = $$4 + step; via_layers(1, "shapes nets"); done = 1 \
	  } \
	  fault == "special_shortened" && section == "SPECIALNETS" && !done && NF >= 12 && $$NF == ")" && \
	    $$(NF - 3) == "(" && $$(NF - 7) == "(" && $$(NF - 1) == $$(NF - 5) { \
	    layer = $$1 == "+" ? $$3 : $$2; \
	    if ($$(NF - 2) > $$(NF - 6)) $$(NF - 2) -= step; else $$(NF - 2) += step; \
	    note("layer " layer " shapes"); note("layer " layer " specialnets"); done = 1 \
	  } \
	  fault == "line_garbled" && section == "NETS" && !done && $$1 == "NEW" && $$7 == "(" && $$NF == ")" { \
	    $$7 = ")"; note(NR); done = 1 \
	  } \
	  { print } \
	  END { if (!done || step == "") { print "no place for fault " fault > "/dev/stderr"; exit 1 } }'

fingerprint-faults: scripts/fingerprint_layout.py
	@test -r $(FINGERPRINT_DEF) || { echo "fingerprint-faults: give FINGERPRINT_DEF, a good final DEF"; exit 1; }
	rm -rf $(FINGERPRINT_FAULT_DIR)
	mkdir -p $(FINGERPRINT_FAULT_DIR)
	$(FINGERPRINT) $(FINGERPRINT_DEF) --out $(FINGERPRINT_FAULT_DIR)/good.txt
	$(FINGERPRINT) $(FINGERPRINT_DEF) --check $(FINGERPRINT_FAULT_DIR)/good.txt
	@base=$(FINGERPRINT_FAULT_DIR); \
	for fault in $(FINGERPRINT_FAULT_CASES); do \
	  while [ $$(jobs -rp | wc -l) -ge $(FINGERPRINT_FAULT_JOBS) ]; do wait -n || true; done; \
	  folder=$$base/$$fault; \
	  mkdir -p $$folder; \
	  def=$$folder/$(notdir $(FINGERPRINT_DEF)); check=$$base/good.txt; reason=; \
	  case $$fault in \
	    no_def) def=$$folder/missing.def; reason='cannot read DEF' ;; \
	    no_base) def=$(FINGERPRINT_DEF); check=$$folder/missing.txt; reason='cannot read fingerprint' ;; \
	    truncated) reason='no NETS, END DESIGN' ;; \
	    count_wrong) reason='COMPONENTS declares [0-9]* items, [0-9]* read' ;; \
	  esac; \
	  ( if [ $$def = $$folder/$(notdir $(FINGERPRINT_DEF)) ]; then \
	      $(FINGERPRINT_PLANT) $(FINGERPRINT_DEF) > $$def || { echo "planting failed" > $$folder.log; echo 2 > $$folder.status; exit; }; \
	    fi; \
	    test $$fault = line_garbled && reason="$$def:$$(cat $$folder/expected.txt): unparsed"; \
	    $(FINGERPRINT) $$def --check $$check > $$folder.log 2>&1 && code=0 || code=$$?; \
	    echo $$code > $$folder.status; echo "$$reason" > $$folder.reason ) & \
	done; \
	wait; status=0; \
	for fault in $(FINGERPRINT_FAULT_CASES); do \
	  folder=$$base/$$fault; code=$$(cat $$folder.status); reason=$$(cat $$folder.reason 2>/dev/null); \
	  sed -n 's/^fingerprint_layout: differs: \([^:]*\): .*/\1/p' $$folder.log | sort > $$folder/named.txt; \
	  if [ $$code = 0 ]; then \
	    echo "fingerprint-faults: check passed with fault $$fault"; status=1; \
	  elif [ $$code != 1 ] || grep -q '^Traceback' $$folder.log; then \
	    echo "fingerprint-faults: fault $$fault ended with status $$code"; cat $$folder.log; status=1; \
	  elif [ -n "$$reason" ]; then \
	    if grep -q "^fingerprint_layout: error: .*$$reason" $$folder.log; then \
	      echo "fingerprint-faults: check failed with fault $$fault"; sed 's/^/  /' $$folder.log; \
	      rm -f $$folder/*.def; \
	    else \
	      echo "fingerprint-faults: check failed with fault $$fault, but not on '$$reason'"; cat $$folder.log; status=1; \
	    fi; \
	  elif sort $$folder/expected.txt | cmp -s - $$folder/named.txt; then \
	    echo "fingerprint-faults: check failed with fault $$fault on $$(paste -s -d, $$folder/named.txt)"; \
	    rm -f $$folder/*.def; \
	  else \
	    echo "fingerprint-faults: check failed with fault $$fault, but named '$$(paste -s -d, $$folder/named.txt)'" \
	         "instead of '$$(sort $$folder/expected.txt | paste -s -d,)'"; status=1; \
	  fi; \
	done; \
	exit $$status
