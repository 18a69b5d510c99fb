# ----------------------------------------------------------------------------
# sim.mk  Simulator command line of the checks
# ----------------------------------------------------------------------------

SIM_THREADS ?= 1

# Runs in four states from X. Timing checks are off because only the
# clock-to-output delays are annotated, and the SRAM model's hold limits
# would fail on every zero-delay input.
#   $(call SIM_RUN,FILE_LIST,TOP,INCLUDE_FOLDERS,PLUSARGS)
SIM_RUN = $(SIM_EXE) sim -f $(1) --top $(2) $(addprefix +incdir+,$(3)) \
          -notimingchecks --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4)
