# ----------------------------------------------------------------------------
# proofs.mk  Property proofs of the RTL and their fault runs
# ----------------------------------------------------------------------------

.PHONY: prove prove-witness prove-faults

PROOF_SOURCE     = tests/proofs
PROOF_DIR       ?= build/proofs
PROOF_TIME_LIMIT ?= 600
PROOF_OUT        = $(abspath $(PROOF_DIR))

# Proof and task of each run, one after the other
PROOF_RUNS = skid_overflow:prove skid_overflow:cover stall_load:prove stall_load:cover

# Patch, proof, the assertion that the counterexample of the patched copy
# must break, and the bounded task when it is not reach
PROOF_FAULTS = tests/proofs/faults/skid_pop_without_valid.patch:skid_overflow:count_range \
               tests/faults/skid_hold_on_push.patch:skid_overflow:no_overflow \
               tests/proofs/faults/row_start_early.patch:stall_load:stall_at_b2 \
               tests/proofs/faults/hold_on_any_beat.patch:stall_load:release_unheld:reach_witness

# The cover of a frame that follows a whole row needs over 500 steps and
# about five minutes, so it runs on its own
WITNESS_RUNS = stall_load:witness

# A run passes only on a PASS status, so an undecided induction, a bounded
# result, an error or a time-out fails it
define proof_runs
	mkdir -p $(PROOF_DIR)
	@status=0; \
	for run in $(1); do \
	  proof=$${run%%:*}; task=$${run#*:}; out=$(PROOF_OUT)/$${proof}_$$task; \
	  start=$$(date +%s); \
	  if (cd $(PROOF_SOURCE) && timeout $(PROOF_TIME_LIMIT) sby -f -d $$out $$proof.sby $$task) > $$out.log 2>&1 && \
	     grep -q '^PASS ' $$out/status; then \
	    echo "$@: $$proof $$task passed in $$(( $$(date +%s) - start )) s"; \
	    grep -h -e 'successful proof' -e 'returned PASS' -e 'reached cover' $$out.log | sed 's/^SBY *[0-9:]* *\[[^]]*\] *//'; \
	  else \
	    echo "$@: $$proof $$task FAILED after $$(( $$(date +%s) - start )) s"; \
	    grep -h -e 'summary:' -e 'ERROR' $$out.log | sed 's/^SBY *[0-9:]* *\[[^]]*\] *//' | tail -n 12; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
endef

prove:
	$(call proof_runs,$(PROOF_RUNS))

prove-witness:
	$(call proof_runs,$(WITNESS_RUNS))

# Each patch goes into a copy of the RTL and the proofs. The proof must then
# fail, and a bounded run must find a trace that breaks the named assertion.
prove-faults:
	mkdir -p $(PROOF_DIR)/faults
	@status=0; \
	for entry in $(PROOF_FAULTS); do \
	  patch=$${entry%%:*}; rest=$${entry#*:}; proof=$${rest%%:*}; rest=$${rest#*:}; \
	  assertion=$${rest%%:*}; task=reach; [ "$$rest" = "$$assertion" ] || task=$${rest#*:}; \
	  name=$$(basename $$patch .patch); copy=$(PROOF_OUT)/faults/$$name; \
	  rm -rf $$copy; \
	  mkdir -p $$copy/tests; \
	  cp -r rtl $$copy/; \
	  cp -r $(PROOF_SOURCE) $$copy/tests/; \
	  if ! patch -d $$copy -p1 --quiet --no-backup-if-mismatch < $$patch; then \
	    echo "prove-faults: $$name does not apply"; status=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  if (cd $$copy/$(PROOF_SOURCE) && timeout $(PROOF_TIME_LIMIT) sby -f -d $$copy/prove $$proof.sby prove) \
	       > $$copy/prove.log 2>&1; then \
	    echo "prove-faults: $$proof passed with $$name"; status=1; continue; \
	  fi; \
	  if (cd $$copy/$(PROOF_SOURCE) && timeout $(PROOF_TIME_LIMIT) sby -f -d $$copy/reach $$proof.sby $$task) \
	       > $$copy/reach.log 2>&1; then \
	    echo "prove-faults: $$proof failed with $$name, but the bounded run found no trace"; status=1; continue; \
	  fi; \
	  step=$$(sed -n "s/.*failed assertion [^ ]*\.$$assertion .* step \([0-9]*\)$$/\1/p" $$copy/reach.log | head -n 1); \
	  if [ -z "$$step" ]; then \
	    echo "prove-faults: $$proof failed with $$name, but not on $$assertion"; \
	    grep -h 'summary:' $$copy/reach.log | tail -n 6; status=1; continue; \
	  fi; \
	  echo "prove-faults: $$proof failed with $$name, $$assertion broken at step $$step" \
	       "($$(( $$(date +%s) - start )) s)"; \
	done; \
	exit $$status
