# ----------------------------------------------------------------------------
# spares.mk  Spare groups and revision field of the final layout
# ----------------------------------------------------------------------------

.PHONY: spares spares-faults

SPARES_DB       ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
SPARES_NETLIST  ?= $(FINAL_DIR)/$(DESIGN_NAME).v
SPARES_DIR      ?= build/spares
SPARES_REVISION ?= 0x01
SPARES_THREADS  ?= 4

# A placed stage without a clock tree, for the fault run
SPARES_TREELESS_DB ?= $(FLOW_DIR)/8_detail_place.odb

spares spares-faults: override THREADS = $(SPARES_THREADS)

# Reads the final files and never rebuilds them, so they are no prerequisites
spares: scripts/report_spares.tcl
	mkdir -p $(SPARES_DIR)
	rm -f $(SPARES_DIR)/spares.txt
	SPARES_DB=$(SPARES_DB) SPARES_NETLIST=$(SPARES_NETLIST) SPARES_REVISION=$(SPARES_REVISION) \
	SPARES_REPORT=$(SPARES_DIR)/spares.txt \
	  $(PNR_RUN) scripts/report_spares.tcl > $(SPARES_DIR)/spares.log 2>&1 || \
	  { grep -h -e '^report_spares' -e '^Error' $(SPARES_DIR)/spares.log; exit 1; }
	test -s $(SPARES_DIR)/spares.txt
	awk '/^1 Spare groups/ || /^2 Clock taps/ { on = 1 } /^The cells of each group/ { on = 0 } on' $(SPARES_DIR)/spares.txt

# Each case plants one fault in the good files, in an edited copy of the
# netlist or in the database after it is read, and must fail the report
# with each of its reasons. The revision faults go into both.
SPARES_FAULT_DIR   ?= $(SPARES_DIR)/faults
SPARES_FAULT_CASES  = no_database no_netlist netlist_unread no_groups no_tree revision_fold revision_value \
                      revision_mismatch revision_touch revision_unread spare_clock spare_load spare_role \
                      spare_tie_level spare_unfixed tie_fanout

# Readers of one revision bit's tie-low net moved to its tie-high net, and
# with drop=1 the tie-low cell taken out
SPARES_REDIRECT = awk -v bit=$$bit -v drop=$$drop ' \
	  NR == FNR { \
	    if (index($$0, "g_bit[" bit "].u_high ")) { high = $$0; sub(/.*\.L_HI\(/, "", high); sub(/\)\);.*/, "", high) } \
	    if (index($$0, "g_bit[" bit "].u_low ")) { low = $$0; sub(/.*\.L_LO\(/, "", low); sub(/\)\);.*/, "", low) } \
	    next \
	  } \
	  FNR == 1 && (high == "" || low == "") { print "no revision pair of bit " bit > "/dev/stderr"; exit 1 } \
	  index($$0, "g_bit[" bit "].u_low ") { if (!drop) print; next } \
	  index($$0, "g_bit[" bit "].u_high ") { print; next } \
	  { while ((at = index($$0, "(" low ")")) > 0) $$0 = substr($$0, 1, at) high substr($$0, at + length(low) + 1); print }'

spares-faults: scripts/report_spares.tcl
	@test -r $(SPARES_DB) -a -r $(SPARES_NETLIST) -a -r $(SPARES_TREELESS_DB) || \
	  { echo "spares-faults: give SPARES_DB and SPARES_NETLIST, a good layout, and SPARES_TREELESS_DB"; exit 1; }
	@status=0; \
	for fault in $(SPARES_FAULT_CASES); do \
	  folder=$(SPARES_FAULT_DIR)/$$fault; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  database=$(SPARES_DB); netlist=$(SPARES_NETLIST); planted=; settings=; bit=; drop=0; \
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
	      planted=$$fault; bit=3; drop=1; \
	      reasons='netlist revision bit 3 lacks its u_low cell|database revision bit 3 lacks its u_low cell|netlist revision value 0x09|database revision value 0x09' ;; \
	    revision_value) \
	      planted=$$fault; bit=1; \
	      reasons='netlist revision value 0x03|database revision value 0x03' ;; \
	    revision_mismatch) \
	      bit=1; reasons='revision bit 1 reads u_high in the netlist, u_low in the database' ;; \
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
	  esac; \
	  if test -n "$$bit"; then \
	    netlist=$$folder/tnr.v; \
	    $(SPARES_REDIRECT) $(SPARES_NETLIST) $(SPARES_NETLIST) > $$netlist || \
	      { echo "spares-faults: no netlist edit for fault $$fault"; status=1; continue; }; \
	  fi; \
	  if env $$settings SPARES_DB=$$database SPARES_NETLIST=$$netlist SPARES_FAULT=$$planted \
	       SPARES_REVISION=$(SPARES_REVISION) SPARES_REPORT=$$folder/spares.txt \
	       $(PNR_RUN) scripts/report_spares.tcl > $$folder.log 2>&1; then \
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
