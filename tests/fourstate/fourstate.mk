# ============================================================================
# fourstate.mk  Four-state simulations in Icarus Verilog
# ============================================================================

# Included by the project Makefile, which provides PROJECT and BUILD.

FOURSTATE_RUN          := $(PROJECT)/tests/fourstate/run.sh
FOURSTATE_OUT          := $(BUILD)/fourstate
FOURSTATE_ARGS         ?=

.PHONY: fourstate fourstate-reset fourstate-power fourstate-ones fourstate-bad

fourstate: fourstate-reset fourstate-power fourstate-ones

fourstate-reset:
	FOURSTATE_OUT=$(FOURSTATE_OUT) $(FOURSTATE_RUN) reset_x $(FOURSTATE_ARGS)

fourstate-power:
	FOURSTATE_OUT=$(FOURSTATE_OUT) $(FOURSTATE_RUN) power_off $(FOURSTATE_ARGS)

# Slice registers come back from the rail-off at known values, so only the
# rst_n pin term of the slice assertion enable holds the checks off
fourstate-ones:
	FOURSTATE_OUT=$(FOURSTATE_OUT)/ones $(FOURSTATE_RUN) power_off +state_ones $(FOURSTATE_ARGS)

# Each bench must report its own failure on a bad input: no reset, the clamp
# forced open with the rail off, an acknowledge that falls too early, and the
# slice assertion enable without its rst_n pin term.
fourstate-bad:
	FOURSTATE_OUT=$(FOURSTATE_OUT)/bad $(FOURSTATE_RUN) reset_x +reset_cycles=0 | \
	  grep '^FOURSTATE FAIL cmd_ready unknown'
	FOURSTATE_OUT=$(FOURSTATE_OUT)/bad $(FOURSTATE_RUN) power_off +no_isolation | \
	  grep '^POWEROFF FAIL unknown output: scan_out (rail off)'
	FOURSTATE_OUT=$(FOURSTATE_OUT)/bad $(FOURSTATE_RUN) power_off +early_ack | \
	  grep '^POWEROFF FAIL unknown output: scan_out (rail off)'
	FOURSTATE_OUT=$(FOURSTATE_OUT)/bad $(FOURSTATE_RUN) power_off +state_ones +no_pin_term | \
	  grep '^ERROR: .*txp_fill_queue.sv:[0-9]*: fill queue overflow'
	grep '^ERROR: .*txp_bank_arb.sv:[0-9]*: aligned fill half met a bank conflict' \
	  $(FOURSTATE_OUT)/bad/power_off/sim.log
