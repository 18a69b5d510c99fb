# ----------------------------------------------------------------------------
# spares.mk  Spare groups and revision field of the final layout
# ----------------------------------------------------------------------------

.PHONY: spares spares-faults

SPARES_DB       ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
SPARES_NETLIST  ?= $(FINAL_DIR)/$(DESIGN_NAME).v
SPARES_DIR      ?= build/spares
SPARES_REVISION ?= 0x02
SPARES_THREADS  ?= 4

# Spares taken by a change in metal, empty for none
SPARES_USED     ?=

# The scan check and the chain trace read the same list
ifneq ($(strip $(SPARES_USED)),)
export SCAN_USED_SPARES ?= $(SPARES_USED)
endif

# A placed stage without a clock tree, for the fault run
SPARES_TREELESS_DB ?= $(FLOW_DIR)/8_detail_place.odb

spares spares-faults: override THREADS = $(SPARES_THREADS)

# Reads the final files and never rebuilds them, so they are no prerequisites
spares: scripts/report_spares.tcl
	mkdir -p $(SPARES_DIR)
	rm -f $(SPARES_DIR)/spares.txt
	SPARES_DB=$(SPARES_DB) SPARES_NETLIST=$(SPARES_NETLIST) SPARES_REVISION=$(SPARES_REVISION) \
	SPARES_USED=$(SPARES_USED) SPARES_REPORT=$(SPARES_DIR)/spares.txt \
	  $(PNR_RUN) scripts/report_spares.tcl > $(SPARES_DIR)/spares.log 2>&1 || \
	  { grep -h -e '^report_spares' -e '^Error' $(SPARES_DIR)/spares.log; exit 1; }
	test -s $(SPARES_DIR)/spares.txt
	awk '/^1 Spare groups/ || /^2 Clock taps/ { on = 1 } /^The cells of each group/ { on = 0 } on' $(SPARES_DIR)/spares.txt

# Each case plants one fault in the good files, in an edited copy of the
# netlist or in the database after it is read, and must fail the report
# with each of its reasons. The revision faults go into both. The cases
# revision_next and used_ring make good edits, and the report must pass
# with each of their lines.
SPARES_FAULT_DIR   ?= $(SPARES_DIR)/faults
SPARES_FAULT_CASES  = no_database no_netlist netlist_unread no_groups no_tree revision_fold revision_value \
                      revision_mismatch revision_touch revision_unread spare_clock spare_load spare_role \
                      spare_tie_level spare_unfixed tie_fanout used_tied used_unknown used_missing \
                      tap_no_clock tap_no_reset revision_wanted revision_next used_ring

# A value other than the layout's, and the group whose cells used_ring wires
SPARES_REVISION_NEXT ?= 0x03
SPARES_RING_GROUP    ?= 27

# Readers of one revision bit's tie-low net moved to its tie-high net, or
# with to=low the other way, and with drop=1 the cell left unread taken out
SPARES_REDIRECT = awk -v bit=$$bit -v drop=$$drop -v to=$$to ' \
	  NR == FNR { \
	    if (index($$0, "g_bit[" bit "].u_high ")) { high = $$0; sub(/.*\.L_HI\(/, "", high); sub(/\)\);.*/, "", high) } \
	    if (index($$0, "g_bit[" bit "].u_low ")) { low = $$0; sub(/.*\.L_LO\(/, "", low); sub(/\)\);.*/, "", low) } \
	    next \
	  } \
	  FNR == 1 && (high == "" || low == "") { print "no revision pair of bit " bit > "/dev/stderr"; exit 1 } \
	  FNR == 1 { from = to == "low" ? high : low; into = to == "low" ? low : high; unread = to == "low" ? "u_high" : "u_low" } \
	  index($$0, "g_bit[" bit "]." unread " ") { if (!drop) print; next } \
	  index($$0, "g_bit[" bit "].u_high ") || index($$0, "g_bit[" bit "].u_low ") { print; next } \
	  { while ((at = index($$0, "(" from ")")) > 0) $$0 = substr($$0, 1, at) into substr($$0, at + length(from) + 1); print }'

spares-faults: scripts/report_spares.tcl
	@test -r $(SPARES_DB) -a -r $(SPARES_NETLIST) -a -r $(SPARES_TREELESS_DB) || \
	  { echo "spares-faults: give SPARES_DB and SPARES_NETLIST, a good layout, and SPARES_TREELESS_DB"; exit 1; }
	@status=0; \
	for fault in $(SPARES_FAULT_CASES); do \
	  folder=$(SPARES_FAULT_DIR)/$$fault; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  database=$(SPARES_DB); netlist=$(SPARES_NETLIST); planted=; settings=; edits=; drop=0; \
	  used=$(SPARES_USED); revision=$(SPARES_REVISION); expect=fail; \
	  case $$fault in \
	    no_database) \
	      database=$$folder/missing.odb; reasons='no database at' ;; \
	    no_netlist) \
	      netlist=$$folder/missing.v; reasons='no netlist at' ;; \
	    netlist_unread) \
	      netlist=$$folder/tnr.v; \
	      awk '!cut && /\.A\(/ { sub(/\.A\(/, ".A["); cut = 1 } 1' $(SPARES_NETLIST) > $$netlist; \
	      reasons='netlist .* unread connections' ;; \
	    no_groups) \
	      settings='SPARE_PREFIX=absent_'; reasons='no spare group in' ;; \
	    no_tree) \
	      database=$(SPARES_TREELESS_DB); reasons='no core_clk clock tree leaf in' ;; \
	    revision_fold) \
	      planted=$$fault; edits=3:high; drop=1; \
	      reasons='netlist revision bit 3 lacks its u_low cell|database revision bit 3 lacks its u_low cell|netlist revision value 0x0a|database revision value 0x0a' ;; \
	    revision_value) \
	      planted=$$fault; edits=0:high; \
	      reasons='netlist revision value 0x03|database revision value 0x03' ;; \
	    revision_mismatch) \
	      edits=0:high; reasons='revision bit 0 reads u_high in the netlist, u_low in the database' ;; \
	    revision_touch) \
	      planted=$$fault; reasons='database revision cell .*g_bit.5.\.u_high .*dont_touch 0' ;; \
	    revision_unread) \
	      planted=$$fault; reasons='database revision bit 2 has neither cell read' ;; \
	    spare_clock) \
	      planted=$$fault; reasons='spare_00_flop0/CLK on net core_clk, not a tie-low net of spare_00' ;; \
	    spare_load) \
	      planted=$$fault; reasons='spare_00_inv0/Y drives 1 pins' ;; \
	    spare_role) \
	      planted=$$fault; reasons='spare_05 lacks role xor' ;; \
	    spare_tie_level) \
	      planted=$$fault; reasons='spare_10_flop1/RESET_B on net .*, not a tie-high net of spare_10' ;; \
	    spare_unfixed) \
	      planted=$$fault; reasons='spare_20_mux is PLACED, not FIXED' ;; \
	    tie_fanout) \
	      settings='SPARE_TIE_FANOUT=4'; reasons='tie net spare_00_.* drives 8 pins, more than 4' ;; \
	    used_tied) \
	      used=$$folder/used.txt; \
	      { test -z "$(SPARES_USED)" || cat $(SPARES_USED); echo "$(SPARE_PREFIX)$(SPARES_RING_GROUP)_flop0 sg13g2_sdfrbpq_1 flop0"; } > $$used; \
	      reasons='used spare $(SPARE_PREFIX)$(SPARES_RING_GROUP)_flop0/D is still on the tie net|used spare $(SPARE_PREFIX)$(SPARES_RING_GROUP)_flop0 drives no load' ;; \
	    used_unknown) \
	      used=$$folder/used.txt; \
	      { test -z "$(SPARES_USED)" || cat $(SPARES_USED); echo "$(SPARE_PREFIX)$(SPARES_RING_GROUP)_absent # no such cell"; } > $$used; \
	      reasons='used spare $(SPARE_PREFIX)$(SPARES_RING_GROUP)_absent .* is not in' ;; \
	    used_missing) \
	      used=$$folder/missing.txt; reasons='no used spare list at' ;; \
	    tap_no_clock) \
	      settings='SPARES_APB_CLOCK=absent_clk'; reasons='no ungated absent_clk clock tree leaf in .*: no clock port absent_clk' ;; \
	    tap_no_reset) \
	      settings='SPARES_APB_RESET_SYNC=absent_sync'; reasons='no register of absent_sync in .*, so no APB reset tree' ;; \
	    revision_wanted) \
	      revision=$(SPARES_REVISION_NEXT); \
	      held=$$(printf '0x%02x' $(SPARES_REVISION)); wanted=$$(printf '0x%02x' $(SPARES_REVISION_NEXT)); \
	      reasons="netlist revision value $$held, wanted $$wanted|database revision value $$held, wanted $$wanted" ;; \
	    revision_next) \
	      planted=$$fault; edits='0:high'; revision=0x03; expect=pass; \
	      reasons='Value 0x03 in the netlist and 0x03 in the database, wanted 0x03' ;; \
	    used_ring) \
	      planted=$$fault; used=$$folder/used.txt; expect=pass; \
	      ring=$(SPARE_PREFIX)$(SPARES_RING_GROUP); \
	      { test -z "$(SPARES_USED)" || cat $(SPARES_USED); \
	        echo "$${ring}_flop0 sg13g2_sdfrbpq_1 flop0 tied=SCD,SCE"; \
	        echo "$${ring}_inv0 sg13g2_inv_1 inv0"; echo "$${ring}_inv1 sg13g2_inv_1 inv1"; } > $$used; \
	      reasons="^$${ring}_flop0 (sg13g2_sdfrbpq_1), kept tied: SCD, SCE|^$${ring}_inv0 (sg13g2_inv_1)|^$${ring}_inv1 (sg13g2_inv_1)|^PASS" ;; \
	  esac; \
	  if test -n "$$edits"; then \
	    netlist=$$folder/tnr.v; \
	    cp $(SPARES_NETLIST) $$netlist.in; \
	    for edit in $$edits; do \
	      bit=$${edit%%:*}; to=$${edit#*:}; \
	      $(SPARES_REDIRECT) $$netlist.in $$netlist.in > $$netlist || break; \
	      mv $$netlist $$netlist.in; \
	    done; \
	    mv $$netlist.in $$netlist 2>/dev/null && test -s $$netlist || \
	      { echo "spares-faults: no netlist edit for case $$fault"; status=1; continue; }; \
	  fi; \
	  result=0; \
	  env $$settings SPARES_DB=$$database SPARES_NETLIST=$$netlist SPARES_FAULT=$$planted \
	    SPARES_FAULT_GROUP=$(SPARES_RING_GROUP) SPARES_USED=$$used SPARES_REVISION=$$revision \
	    SPARES_REPORT=$$folder/spares.txt $(PNR_RUN) scripts/report_spares.tcl > $$folder.log 2>&1 || result=1; \
	  if test $$expect = pass; then \
	    missed=; \
	    IFS='|'; for line in $$reasons; do \
	      grep -q -e "$$line" $$folder.log || missed="$$missed '$$line'"; \
	    done; unset IFS; \
	    if test $$result -ne 0; then \
	      echo "spares-faults: report failed with good case $$fault"; status=1; \
	      grep -m 3 "^report_spares: " $$folder.log | sed 's/^/  /'; \
	    elif test -n "$$missed"; then \
	      echo "spares-faults: report passed with good case $$fault, but without$$missed"; status=1; \
	    else \
	      echo "spares-faults: report passed with good case $$fault"; \
	    fi; \
	    continue; \
	  fi; \
	  if test $$result -eq 0; then \
	    echo "spares-faults: report passed with fault $$fault"; status=1; continue; \
	  fi; \
	  missed=; \
	  IFS='|'; for reason in $$reasons; do \
	    grep -q "^report_spares: .*$$reason" $$folder.log || missed="$$missed '$$reason'"; \
	  done; unset IFS; \
	  if test -z "$$missed"; then \
	    echo "spares-faults: report failed with fault $$fault"; \
	    grep -m 3 "^report_spares: .*FAIL\|^report_spares: [a-z]" $$folder.log | grep -v 'broken items' | sed 's/^/  /'; \
	  else \
	    echo "spares-faults: report failed with fault $$fault, but not on$$missed"; status=1; \
	  fi; \
	done; \
	exit $$status
