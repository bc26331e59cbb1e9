# ============================================================================
# flat.mk  Flat timing and clock measurement of both levels
# ============================================================================

FLAT_WORK              := $(BUILD)/flat
FLAT_SCRIPT            := $(PROJECT)/scripts/flat_timing.tcl
FLAT_THREADS           ?= 2
FLAT_TIMEOUT           ?= 3600
FLAT_MODES             ?= func func_off shift
FLAT_CORNERS           ?= SS FF
FLAT_SLICES            := u_slice0 u_slice1 u_slice2 u_slice3

.PHONY: flat-timing flat-timing-bad clock-flat clock-flat-bad flat-liberty

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

FLAT_TOP_RESULTS       ?= $(TOP_FINAL_RESULTS)
FLAT_SLICE_RESULTS     ?= $(BUILD)/txp_slice/results/asap7/txp_slice/eco
FLAT_TOP_NETLIST       ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF          ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_SLICE_NETLIST     ?= $(FLAT_SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF        ?= $(FLAT_SLICE_RESULTS)/6_final.spef

FLAT_TOP_SDC           := $(addprefix $(PROJECT)/constraints/,txp_top.sdc txp_top_func.sdc)

# The top with a copy of the slice netlist and parasitics at each instance,
# under the top's constraints alone. The argument is the top's SPEF.
flat_block              = FLAT_DESIGN=txp_top FLAT_PARTITIONS='$(FLAT_SLICES)' \
                          FLAT_NETLISTS='$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)' \
                          FLAT_SPEF='$(1) $(foreach slice,$(FLAT_SLICES),$(slice)=$(FLAT_SLICE_SPEF))' \
                          FLAT_SDC='$(FLAT_TOP_SDC)'
FLAT_BLOCK              = $(call flat_block,$(FLAT_TOP_SPEF))

# The slice by itself, on which the damaged inputs are tried.
FLAT_SLICE_ALONE        = FLAT_DESIGN=txp_slice FLAT_PARTITIONS= \
                          FLAT_NETLISTS='$(FLAT_SLICE_NETLIST)' FLAT_SPEF='$(FLAT_SLICE_SPEF)' \
                          FLAT_SDC=$(PROJECT)/constraints/txp_slice.sdc

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The sequential libraries are copied without the condition on the ICG clock
# arc, with which OpenSTA passes no clock edge through a gate whose enable or
# test enable is held at 1 by case analysis.
FLAT_LIB_DIR           := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_LIB_NAMES         := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                          SIMPLE_%_nldm_211120.lib.gz
flat_sequential         = $(foreach vt,LVT RVT SLVT,$(FLAT_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
flat_libs               = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(FLAT_LIB_NAMES)))) \
                          $(call flat_sequential,$(1)) \
                          $(addprefix $(FLAT_LIB_DIR)/,fakeram7_64x256.lib fakeregfile_64x64.lib fakeregfile_128x64.lib)

flat-liberty: $(foreach corner,$(FLAT_CORNERS),$(call flat_sequential,$(corner)))

$(FLAT_WORK)/liberty/%.lib: $(FLAT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< >$@.new
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $<) -gt 0 || { echo "FLAT FAIL: no ICG condition in $<"; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# Arguments: inputs, mode, corner, checks, output folder. The slice clocks are
# stopped in func_off. A session passes only with its exit status 0 and a PASS
# line; a crash or time-out that printed no FAIL line gets one here.
flat_session            = rm -rf $(5); mkdir -p $(5); \
                          FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_CHECKS='$(4)' FLAT_OUT=$(5) \
                          FLAT_LIBS='$(call flat_libs,$(3))' \
                          FLAT_STOPPED='$(if $(filter func_off,$(2)),$(FLAT_SLICES))' $(1) \
                          timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) \
                            >$(5)/session.log 2>&1; \
                          code=$$?; grep -E '^(FLAT|CLOCK) (PASS|FAIL)' $(5)/session.log; \
                          if [ $$code -ne 0 ] || ! grep -q '^FLAT PASS' $(5)/session.log; then \
                            grep -q '^FLAT FAIL\|^CLOCK FAIL' $(5)/session.log || \
                              echo "FLAT FAIL $(2)/$(3): session ended with status $$code, see $(5)/session.log"; \
                            false; fi

# ============================================================================
# Flat timing
# ============================================================================

FLAT_TIMING_TABLE      := $(FLAT_WORK)/timing_summary.txt

flat-timing: flat-liberty
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  echo "flat timing $(mode) $(corner)"; \
	  { $(call flat_session,$(FLAT_BLOCK),$(mode),$(corner),timing,$(FLAT_WORK)/$(mode)_$(corner)); } || status=1;)) \
	tables='$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK)/$(mode)_$(corner)/timing.tsv))'; \
	for table in $$tables; do [ -s $$table ] || { echo "FLAT FAIL: no figures in $$table"; status=1; }; done; \
	{ echo "Flat timing of txp_top with $(firstword $(FLAT_SLICES)) to $(lastword $(FLAT_SLICES)), in ps."; \
	  printf '%-9s %-6s %-6s %-15s %9s %11s %9s\n' mode corner check paths slack TNS endpoints; \
	  cat $$tables 2>/dev/null | \
	    awk -F'\t' '{ printf "%-9s %-6s %-6s %-15s %9s %11s %9s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7 }'; \
	} >$(FLAT_TIMING_TABLE); \
	cat $(FLAT_TIMING_TABLE); exit $$status

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------

# Each case must fail with its own line: a missing SPEF of the top, no
# parasitics, a slack floor above the slice's hold slack, an output without
# its delay, and a mode that the SDC does not know. The undamaged slice in
# shift mode must pass first.
FLAT_BAD               := $(FLAT_WORK)/bad

flat-timing-bad: flat-liberty
	@$(call flat_session,$(FLAT_SLICE_ALONE),shift,SS,timing,$(FLAT_BAD)/good)
	@! { $(call flat_session,$(call flat_block,$(FLAT_BAD)/absent.spef),func,SS,timing,$(FLAT_BAD)/missing); }
	@grep -q '^FLAT FAIL func/SS: missing file $(FLAT_BAD)/absent.spef' $(FLAT_BAD)/missing/session.log
	@! { $(call flat_session,$(FLAT_SLICE_ALONE) FLAT_SPEF=,shift,SS,timing,$(FLAT_BAD)/unannotated); }
	@grep -q '^FLAT FAIL shift/SS: [0-9]* loaded nets without parasitics' $(FLAT_BAD)/unannotated/session.log
	@! { $(call flat_session,$(FLAT_SLICE_ALONE) FLAT_SLACK_FLOOR=1000,shift,SS,timing,$(FLAT_BAD)/floor); }
	@grep -q '^FLAT FAIL shift/SS: hold slack .* below 1000.0 ps' $(FLAT_BAD)/floor/session.log
	@! { $(call flat_session,$(FLAT_SLICE_ALONE) FLAT_SDC=$(PROJECT)/tests/cases/flat_unconstrained.sdc,shift,SS,timing,$(FLAT_BAD)/unconstrained); }
	@grep -q '^FLAT FAIL shift/SS: check_setup: .*unconstrained endpoint' $(FLAT_BAD)/unconstrained/session.log
	@! { $(call flat_session,$(FLAT_SLICE_ALONE),capture,SS,timing,$(FLAT_BAD)/mode); }
	@grep -q '^FLAT FAIL capture/SS: error: txp_slice.sdc: no mode capture' $(FLAT_BAD)/mode/session.log
	@echo "flat-timing-bad: every damaged input failed"

# ============================================================================
# Flat clock
# ============================================================================

FLAT_CLOCK_TABLE       := $(FLAT_WORK)/clock_summary.txt

clock-flat: flat-liberty
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  echo "flat clock $(mode) $(corner)"; \
	  { $(call flat_session,$(FLAT_BLOCK),$(mode),$(corner),clock,$(FLAT_WORK)/clock_$(mode)_$(corner)); } || status=1;)) \
	tables='$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK)/clock_$(mode)_$(corner)/clock.tsv))'; \
	for table in $$tables; do [ -s $$table ] || { echo "CLOCK FAIL: no figures in $$table"; status=1; }; done; \
	{ echo "Clock insertion delay of txp_top and its slices from the clk_core port, in ps."; \
	  printf '%-9s %-6s %-10s %6s %7s %7s %7s %7s %9s\n' mode corner group pins mean min max skew "late max"; \
	  cat $$tables 2>/dev/null | \
	    awk -F'\t' '{ printf "%-9s %-6s %-10s %6s %7s %7s %7s %7s %9s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9 }'; \
	} >$(FLAT_CLOCK_TABLE); \
	cat $(FLAT_CLOCK_TABLE); exit $$status

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------

# Tightened limits must fail on the slice, as must a stopped clock that still
# reaches its registers and a missing SPEF of the top. The slice with the
# specification's limits must pass first.
clock-flat-bad: flat-liberty
	@$(call flat_session,$(FLAT_SLICE_ALONE),shift,SS,clock,$(FLAT_BAD)/clock_good)
	@! { $(call flat_session,$(FLAT_SLICE_ALONE) FLAT_INSERTION_LIMIT=100 FLAT_SKEW_LIMIT=10,shift,SS,clock,$(FLAT_BAD)/clock_limits); }
	@grep -q '^CLOCK FAIL shift/SS: insertion delay .* above 100.0 ps' $(FLAT_BAD)/clock_limits/session.log
	@grep -q '^CLOCK FAIL shift/SS: skew .* above 10.0 ps' $(FLAT_BAD)/clock_limits/session.log
	@! { $(call flat_session,$(FLAT_SLICE_ALONE) FLAT_STOPPED=txp_slice,shift,SS,clock,$(FLAT_BAD)/clock_stopped); }
	@grep -q '^CLOCK FAIL shift/SS: [0-9]* registers of txp_slice are clocked' $(FLAT_BAD)/clock_stopped/session.log
	@! { $(call flat_session,$(call flat_block,$(FLAT_BAD)/absent.spef),func,SS,clock,$(FLAT_BAD)/clock_missing); }
	@grep -q '^FLAT FAIL func/SS: missing file $(FLAT_BAD)/absent.spef' $(FLAT_BAD)/clock_missing/session.log
	@echo "clock-flat-bad: every damaged input failed"

# ============================================================================
# Scan input proof
# ============================================================================

# The setup false path from scan_in in func and func_off holds only while
# every scan input reaches SI pins alone, of flops that ignore SI with SE at 0
# and pass it to no output, and each of their SE pins is driven from scan_en
# alone. The proof reads the final netlists of both levels under each mode's
# SDC.
SCAN_IN_WORK           := $(FLAT_WORK)/scan_in_proof
SCAN_IN_SCRIPT         := $(PROJECT)/scripts/scan_in_proof.tcl
SCAN_IN_TIMEOUT        ?= 900
SCAN_IN_MODES          := func func_off
SCAN_IN_CASES          := $(PROJECT)/tests/cases
SCAN_IN_CASE_SDC       := $(SCAN_IN_CASES)/scan_in_case.sdc $(PROJECT)/constraints/txp_top_func.sdc

.PHONY: scan-in-proof scan-in-proof-bad

# Arguments: design, netlists, SDC files, mode, output folder, further
# settings. A session passes only with its exit status 0, its PASS line and no
# FAIL line.
scan_in_session         = rm -rf $(5); mkdir -p $(5); \
                          SCAN_IN_DESIGN=$(1) SCAN_IN_NETLISTS='$(2)' SCAN_IN_SDC='$(3)' \
                          SCAN_IN_MODE=$(4) SCAN_IN_OUT=$(5) SCAN_IN_LIBS='$(call flat_libs,SS)' $(6) \
                          timeout $(SCAN_IN_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(SCAN_IN_SCRIPT) \
                            >$(5)/session.log 2>&1; \
                          code=$$?; grep '^SCAN-IN PROOF' $(5)/session.log; \
                          if [ $$code -ne 0 ] || ! grep -q '^SCAN-IN PROOF PASS $(4): ' $(5)/session.log || \
                             grep -q '^SCAN-IN PROOF FAIL' $(5)/session.log; then \
                            grep -q '^SCAN-IN PROOF FAIL' $(5)/session.log || \
                              echo "SCAN-IN PROOF FAIL $(4): session ended with status $$code, see $(5)/session.log"; \
                            false; fi

scan-in-proof: $(call flat_sequential,SS)
	@status=0; \
	$(foreach mode,$(SCAN_IN_MODES), \
	  echo "scan input proof $(mode)"; \
	  { $(call scan_in_session,txp_top,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST),$(FLAT_TOP_SDC),$(mode),$(SCAN_IN_WORK)/$(mode)); } || status=1;) \
	exit $$status

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------

# Arguments: case, design, SDC files, further settings. Each design is the
# module of tests/cases/DESIGN.v, with two scan inputs.
scan_in_case            = $(call scan_in_session,$(2),$(SCAN_IN_CASES)/$(2).v,$(3),func,$(FLAT_BAD)/$(1),SCAN_IN_WIDTH=2 $(4))

# The good case must pass first. Then each damaged case must fail with its own
# line: a data pin, a data pin behind a gate that scan_en holds, a free scan
# enable, the same enable held at 0 by a constant on its SE pin, an inverted
# scan enable held at 0 by a constant on the inverter output, an enable with a
# flop and a tie cell in its fan-in, an enable tied to 0 in the netlist, a
# clock gate enable, an output port, an unloaded scan input, a next-state
# function that depends on SI, a latch, scan flops whose SO output follows SI
# through a function, an arc or a three-state condition, a function that
# OpenSTA cannot parse, an exception that covers one port, a port count that
# differs and a missing SDC. The gated case is a failure on purpose, because
# the trace is structural and ignores the constants of the mode.
scan-in-proof-bad: $(call flat_sequential,SS)
	@$(call scan_in_case,scan_in_good,scan_in_good,$(SCAN_IN_CASE_SDC))
	@! { $(call scan_in_case,scan_in_to_data,scan_in_to_data,$(SCAN_IN_CASE_SDC)); }
	@grep -q '^SCAN-IN PROOF FAIL func: scan_in\[1\] reaches data pin u_capture/D (DFFHQNx1_ASAP7_75t_R), not an SI pin$$' \
	  $(FLAT_BAD)/scan_in_to_data/session.log
	@! { $(call scan_in_case,scan_in_gated_data,scan_in_gated_data,$(SCAN_IN_CASE_SDC)); }
	@grep -q '^SCAN-IN PROOF FAIL func: scan_in\[1\] reaches data pin u_capture/D (DFFHQNx1_ASAP7_75t_R), not an SI pin$$' \
	  $(FLAT_BAD)/scan_in_gated_data/session.log
	@! { $(call scan_in_case,scan_in_free_enable,scan_in_free_enable,$(SCAN_IN_CASE_SDC)); }
	@grep -q '^SCAN-IN PROOF FAIL func: SE pin u_flop1/SE is X under the func constants, reached from scan_in\[1\]$$' \
	  $(FLAT_BAD)/scan_in_free_enable/session.log
	@! { $(call scan_in_case,scan_in_pin_case,scan_in_free_enable,$(SCAN_IN_CASE_SDC) $(SCAN_IN_CASES)/scan_in_pin_case.sdc); }
	@grep -q '^SCAN-IN PROOF FAIL func: SE pin u_flop1/SE has fan-in from bist_en, scan_en, not from scan_en alone$$' \
	  $(FLAT_BAD)/scan_in_pin_case/session.log
	@grep -q '^SCAN-IN PROOF FAIL func: SE pin u_flop1/SE: get_fanin -trace_arcs all finds bist_en, scan_en, not scan_en alone$$' \
	  $(FLAT_BAD)/scan_in_pin_case/session.log
	@! grep -q ' is X under the func constants' $(FLAT_BAD)/scan_in_pin_case/session.log
	@! { $(call scan_in_case,scan_in_inverted_enable,scan_in_inverted_enable,$(SCAN_IN_CASE_SDC) $(SCAN_IN_CASES)/scan_in_inverted_case.sdc); }
	@grep -q '^SCAN-IN PROOF FAIL func: SE pin u_flop1/SE is 1 with scan_en at 0 through the functions of its fan-in, reached from scan_in\[1\]$$' \
	  $(FLAT_BAD)/scan_in_inverted_enable/session.log
	@! grep -q ' under the func constants, reached from' $(FLAT_BAD)/scan_in_inverted_enable/session.log
	@! { $(call scan_in_case,scan_in_enable_sources,scan_in_enable_sources,$(SCAN_IN_CASE_SDC)); }
	@grep -q '^SCAN-IN PROOF FAIL func: SE pin u_flop0/SE has fan-in from scan_en, u_hold/QN (DFFHQNx1_ASAP7_75t_R), u_tie/L (TIELOx1_ASAP7_75t_R), not from scan_en alone$$' \
	  $(FLAT_BAD)/scan_in_enable_sources/session.log
	@grep -q '^SCAN-IN PROOF FAIL func: SE pin u_flop1/SE has fan-in from 0 drivers of u_flop1/SE, not from scan_en alone$$' \
	  $(FLAT_BAD)/scan_in_enable_sources/session.log
	@! { $(call scan_in_case,scan_in_to_clock_gate,scan_in_to_clock_gate,$(SCAN_IN_CASE_SDC)); }
	@grep -q '^SCAN-IN PROOF FAIL func: scan_in\[1\] reaches clock gate pin u_gate/ENA (ICGx1_ASAP7_75t_R), not an SI pin$$' \
	  $(FLAT_BAD)/scan_in_to_clock_gate/session.log
	@! { $(call scan_in_case,scan_in_to_output,scan_in_to_output,$(SCAN_IN_CASE_SDC)); }
	@grep -q '^SCAN-IN PROOF FAIL func: scan_in\[1\] reaches output port scan_echo, not an SI pin$$' \
	  $(FLAT_BAD)/scan_in_to_output/session.log
	@! { $(call scan_in_case,scan_in_unloaded,scan_in_unloaded,$(SCAN_IN_CASE_SDC)); }
	@grep -q '^SCAN-IN PROOF FAIL func: scan_in\[1\] reaches no endpoint$$' $(FLAT_BAD)/scan_in_unloaded/session.log
	@! { $(call scan_in_case,scan_in_leaky,scan_in_leaky,$(SCAN_IN_CASE_SDC), \
	       SCAN_IN_LIBS='$(call flat_libs,SS) $(SCAN_IN_CASES)/scan_in_leaky.lib'); }
	@grep -q '^SCAN-IN PROOF FAIL func: cell SDF_SI_LEAK: next_state ".*" depends on SI with SE=0' \
	  $(FLAT_BAD)/scan_in_leaky/session.log
	@grep -q '^SCAN-IN PROOF FAIL func: cell SCAN_LATCH has 0 ff groups in ' $(FLAT_BAD)/scan_in_leaky/session.log
	@! { $(call scan_in_case,scan_in_through,scan_in_through,$(SCAN_IN_CASE_SDC), \
	       SCAN_IN_LIBS='$(call flat_libs,SS) $(SCAN_IN_CASES)/scan_in_through.lib'); }
	@grep -q '^SCAN-IN PROOF FAIL func: cell SDF_SO_ARC: function "SI" of port SO names SI$$' \
	  $(FLAT_BAD)/scan_in_through/session.log
	@grep -q '^SCAN-IN PROOF FAIL func: cell SDF_SO_ARC: timing arc SI -> SO (combinational) is not a setup or hold check on SI$$' \
	  $(FLAT_BAD)/scan_in_through/session.log
	@grep -q '^SCAN-IN PROOF FAIL func: cell SDF_SO_BARE: function "SI" of port SO names SI$$' \
	  $(FLAT_BAD)/scan_in_through/session.log
	@grep -q '^SCAN-IN PROOF FAIL func: cell SDF_SO_BARE: function "SI" in .*/scan_in_through.lib names SI$$' \
	  $(FLAT_BAD)/scan_in_through/session.log
	@grep -q '^SCAN-IN PROOF FAIL func: cell SDF_SO_OPAQUE: timing arc SI -> SO (combinational) is not a setup or hold check on SI$$' \
	  $(FLAT_BAD)/scan_in_through/session.log
	@grep -q '^SCAN-IN PROOF FAIL func: cell SDF_SO_ENABLE: three-state enable "SI" of port SO names SI$$' \
	  $(FLAT_BAD)/scan_in_through/session.log
	@! { $(call scan_in_case,scan_in_garbled,scan_in_good,$(SCAN_IN_CASE_SDC), \
	       SCAN_IN_LIBS='$(call flat_libs,SS) $(SCAN_IN_CASES)/scan_in_garbled.lib'); }
	@grep -q '^SCAN-IN PROOF FAIL func: error: .*scan_in_garbled.lib line [0-9]*, next_state syntax error' \
	  $(FLAT_BAD)/scan_in_garbled/session.log
	@! { $(call scan_in_case,scan_in_partial,scan_in_good,$(SCAN_IN_CASES)/scan_in_case.sdc $(SCAN_IN_CASES)/scan_in_partial.sdc); }
	@grep -q '^SCAN-IN PROOF FAIL func: the setup false path covers 1 of 2 scan_in ports' $(FLAT_BAD)/scan_in_partial/session.log
	@! { $(call scan_in_case,scan_in_width,scan_in_good,$(SCAN_IN_CASE_SDC),SCAN_IN_WIDTH=3); }
	@grep -q '^SCAN-IN PROOF FAIL func: get_ports scan_in\[\*\] gives 2 ports, not 3$$' $(FLAT_BAD)/scan_in_width/session.log
	@! { $(call scan_in_case,scan_in_missing,scan_in_good,$(SCAN_IN_CASES)/scan_in_case.sdc $(FLAT_BAD)/absent.sdc); }
	@grep -q '^SCAN-IN PROOF FAIL func: missing file $(FLAT_BAD)/absent.sdc$$' $(FLAT_BAD)/scan_in_missing/session.log
	@echo "scan-in-proof-bad: every damaged input failed"
