# ============================================================================
# scan.mk  Scan shift simulations of the slice and the top
# ============================================================================

# Included by the project Makefile, which provides PROJECT and BUILD.
#   make scan-slice                      latest slice database, chains checked against the chain list
#   make scan-slice SCAN_SLICE_DB=FILE   any slice database or netlist
#   make scan-top                        stitched top with the slice netlist inside, against the top's chain list
#   make scan-bad                        each damaged slice chain must give SCAN FAIL
#   make scan-top-bad                    each damaged top must give SCAN FAIL

SCAN_RUN               := $(PROJECT)/scripts/scan_shift.sh
SCAN_BUILD             := $(BUILD)/scan
SCAN_SLICE_WORK        := $(BUILD)/txp_slice
SCAN_SLICE_STAGES      := $(SCAN_SLICE_WORK)/results/asap7/txp_slice/base
SCAN_TOP_STAGES        := $(TOP_FINAL_RESULTS)

latest = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb)) $(2))

SCAN_SLICE_DB           = $(call latest,$(SCAN_SLICE_WORK)/results/asap7/txp_slice/eco,$(call latest,$(SCAN_SLICE_STAGES),$(SCAN_SLICE_WORK)/scanned.odb))
SCAN_TOP_DB             = $(call latest,$(SCAN_TOP_STAGES),$(wildcard $(BUILD)/txp_top/scanned.odb) $(BUILD)/txp_top/placed.odb)
SCAN_SLICE_CHAINS      ?= $(SCAN_SLICE_WORK)/scan_chains.txt
SCAN_TOP_CHAINS        ?= $(BUILD)/txp_top/scan_chains.txt
SCAN_TOP_TIMEOUT       ?= 7200

.PHONY: scan scan-slice scan-top scan-bad scan-top-bad

scan: scan-slice scan-top

scan-slice:
	SCAN_OUT=$(SCAN_BUILD) SCAN_CHAINS_FILE=$(wildcard $(SCAN_SLICE_CHAINS)) \
	  $(SCAN_RUN) slice $(SCAN_SLICE_DB)

# The stitched top with four slice netlists inside shifts 6,334 cycles, which
# took 54 to 67 minutes in Icarus.
scan-top:
	SCAN_OUT=$(SCAN_BUILD) SCAN_CHAINS_FILE=$(wildcard $(SCAN_TOP_CHAINS)) SCAN_TIMEOUT=$(SCAN_TOP_TIMEOUT) \
	  $(SCAN_RUN) top $(SCAN_TOP_DB) txp_slice=$(SCAN_SLICE_DB)

# ----------------------------------------------------------------------------
# Damaged chains
# ----------------------------------------------------------------------------

# A swap shortens chain 0 against the chain list, an open SI stops the trace,
# and an SE tied low passes the trace but loses the pattern in simulation.
SCAN_BAD               := $(SCAN_BUILD)/bad

scan-bad:
	mkdir -p $(SCAN_BAD)
	for damage in swap cut enable; do \
	  SOURCE_DB=$(SCAN_SLICE_DB) BAD_NETLIST=$(SCAN_BAD)/$$damage.v BREAK=$$damage \
	    openroad -no_init -no_splash -threads 4 -exit $(PROJECT)/tests/cases/break_chain.tcl \
	    >$(SCAN_BAD)/$$damage.log 2>&1 || exit 1; \
	done
	SCAN_OUT=$(SCAN_BAD)/swap SCAN_CHAINS_FILE=$(SCAN_SLICE_CHAINS) $(SCAN_RUN) slice $(SCAN_BAD)/swap.v | \
	  grep '^SCAN FAIL slice: the netlist does not match the chain list'
	grep '^mismatch: chain 0 differs from the chain list' $(SCAN_BAD)/swap/slice/trace.log
	SCAN_OUT=$(SCAN_BAD)/cut $(SCAN_RUN) slice $(SCAN_BAD)/cut.v | \
	  grep '^SCAN FAIL slice: scan_out\[0\]: the chain meets an unconnected pin'
	SCAN_OUT=$(SCAN_BAD)/enable SCAN_CHAINS_FILE=$(SCAN_SLICE_CHAINS) $(SCAN_RUN) slice $(SCAN_BAD)/enable.v | \
	  grep '^SCAN FAIL slice: BENCH FAIL pattern lost on 1 of 4 chains'

# ----------------------------------------------------------------------------
# Damaged top
# ----------------------------------------------------------------------------

# A swap shortens top chain 0 against the chain list, and a flop ahead of a
# slice chain's pin that takes SI from its own QN closes the chain on itself.
# Both stop the trace. A pwr_off_req without its test_mode hold stops the
# shift simulation in its first cycle, so no case needs a whole flush.
SCAN_TOP_BAD           := $(SCAN_BUILD)/top_bad

scan-top-bad:
	mkdir -p $(SCAN_TOP_BAD)
	SCAN_DB=$(SCAN_SLICE_DB) SCAN_NETLIST=$(SCAN_TOP_BAD)/txp_slice.v \
	  openroad -no_init -no_splash -threads 4 -exit $(PROJECT)/scripts/scan_shift.tcl >$(SCAN_TOP_BAD)/txp_slice.log 2>&1
	for damage in swap held request; do \
	  SOURCE_DB=$(SCAN_TOP_DB) BAD_NETLIST=$(SCAN_TOP_BAD)/$$damage.v BREAK=$$damage \
	    openroad -no_init -no_splash -threads 4 -exit $(PROJECT)/tests/cases/break_chain.tcl \
	    >$(SCAN_TOP_BAD)/$$damage.log 2>&1 || exit 1; \
	done
	SCAN_OUT=$(SCAN_TOP_BAD)/swap SCAN_CHAINS_FILE=$(SCAN_TOP_CHAINS) \
	  $(SCAN_RUN) top $(SCAN_TOP_BAD)/swap.v txp_slice=$(SCAN_TOP_BAD)/txp_slice.v | \
	  grep '^SCAN FAIL top: the netlist does not match the chain list'
	grep '^mismatch: chain 0 differs from the chain list' $(SCAN_TOP_BAD)/swap/top/trace.log
	SCAN_OUT=$(SCAN_TOP_BAD)/held SCAN_CHAINS_FILE=$(SCAN_TOP_CHAINS) \
	  $(SCAN_RUN) top $(SCAN_TOP_BAD)/held.v txp_slice=$(SCAN_TOP_BAD)/txp_slice.v | \
	  grep '^SCAN FAIL top: scan_out\[4\]: the chain closes on itself'
	SCAN_OUT=$(SCAN_TOP_BAD)/request SCAN_CHAINS_FILE=$(SCAN_TOP_CHAINS) \
	  $(SCAN_RUN) top $(SCAN_TOP_BAD)/request.v txp_slice=$(SCAN_TOP_BAD)/txp_slice.v | \
	  grep '^SCAN FAIL top: BENCH FAIL pwr_off_req is . in shift cycle'
