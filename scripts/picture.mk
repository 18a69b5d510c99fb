# ----------------------------------------------------------------------------
# picture.mk  Floorplan picture drawn from the final DEF
# ----------------------------------------------------------------------------

.PHONY: floorplan-picture floorplan-picture-faults

DEF               ?= build/final/tnr.def
FLOORPLAN_PICTURE ?= doc/images/tnr_floorplan.png
PICTURE_WIDTH     ?= 900

floorplan-picture: scripts/draw_floorplan.py
	mkdir -p $(dir $(FLOORPLAN_PICTURE))
	python3 scripts/draw_floorplan.py $(DEF) $(FLOORPLAN_PICTURE) --width $(PICTURE_WIDTH)

# Bad copies of the DEF, each of which must stop the script for its own
# reason. Every copy is removed once it has been tried, because each one is
# as large as the DEF.
PICTURE_FAULT_DIR   ?= build/picture/faults
PICTURE_FAULT_CASES  = def_missing lef_missing no_diearea no_components unknown_master no_sram no_trunk no_nets

floorplan-picture-faults: scripts/draw_floorplan.py
	@test -r $(DEF) || { echo "floorplan-picture-faults: give DEF, a placed DEF"; exit 1; }
	@mkdir -p $(PICTURE_FAULT_DIR); status=0; \
	for fault in $(PICTURE_FAULT_CASES); do \
	  bad=$(PICTURE_FAULT_DIR)/$$fault.def; options=; \
	  rm -f $$bad; \
	  case $$fault in \
	    def_missing) \
	      reason='no DEF file' ;; \
	    lef_missing) \
	      ln -s $(abspath $(DEF)) $$bad; options="--lef $(PICTURE_FAULT_DIR)/missing.lef"; \
	      reason='no LEF file' ;; \
	    no_diearea) \
	      grep -v '^DIEAREA' $(DEF) > $$bad; \
	      reason='no DIEAREA' ;; \
	    no_components) \
	      awk '/^COMPONENTS /{ skip = 1 } !skip; /^END COMPONENTS/{ skip = 0 }' $(DEF) > $$bad; \
	      reason='no COMPONENTS' ;; \
	    unknown_master) \
	      awk '!done && / sg13g2_inv_1 \+/{ sub(/ sg13g2_inv_1 /, " sg13g2_inv_99 "); done = 1 } 1' $(DEF) > $$bad; \
	      reason='no LEF size for master sg13g2_inv_99' ;; \
	    no_sram) \
	      grep -v ' RM_IHPSG13_[^ ]* + ' $(DEF) > $$bad; \
	      reason='no SRAM macro' ;; \
	    no_trunk) \
	      sed -e 's/clkbuf_/buffer_/g' -e 's/clock_root_delay/root_delay/g' -e 's/sram_clock/sram_buffer/g' $(DEF) > $$bad; \
	      reason='no clock trunk cell' ;; \
	    no_nets) \
	      awk '/^NETS /{ skip = 1 } !skip; /^END NETS/{ skip = 0 }' $(DEF) > $$bad; \
	      reason='no NETS section' ;; \
	  esac; \
	  if python3 scripts/draw_floorplan.py $$bad $(PICTURE_FAULT_DIR)/$$fault.png $$options > $(PICTURE_FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "floorplan-picture-faults: picture drawn with fault $$fault"; status=1; \
	  elif grep -q "^draw_floorplan: .*$$reason" $(PICTURE_FAULT_DIR)/$$fault.log; then \
	    echo "floorplan-picture-faults: stopped on fault $$fault"; \
	    grep -m 1 "^draw_floorplan: " $(PICTURE_FAULT_DIR)/$$fault.log; \
	  else \
	    echo "floorplan-picture-faults: stopped on fault $$fault, but not on '$$reason'"; status=1; \
	  fi; \
	  rm -f $$bad $(PICTURE_FAULT_DIR)/$$fault.png; \
	done; \
	exit $$status
