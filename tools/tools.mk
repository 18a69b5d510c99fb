# ----------------------------------------------------------------------------
# tools.mk  Tools of the flow and their options
# ----------------------------------------------------------------------------

THREADS    ?= 8

SYNTH_EXE  ?= gatesyn
PNR_EXE    ?= laypnr
SIM_EXE    ?= poppy
EQUIV_EXE  ?= eqcheck

# Open tools for pictures and checks of the layout
VIEW_EXE   ?= openroad

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_RUN   = $(SYNTH_EXE) tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

PNR_RUN     = $(PNR_EXE) -exit -no_splash -threads $(THREADS)

# Steps that use the router's own commands, sourced by the layout scripts
export ROUTER_STEPS_TCL = tools/router_steps.tcl
VIEW_RUN    = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -exit -no_splash -threads $(THREADS)

# Stage figures run two corners side by side
REPORT_RUN  = $(PNR_EXE) -exit -no_splash -threads $(shell echo $$(( ($(THREADS) + 1) / 2 )))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_RUN   = EQCHECK_THREADS=4 tools/eqcheck.sh
