# ============================================================================
# Makefile  Leonid-TXP implementation flow
# ============================================================================

PROJECT                := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD                  := $(PROJECT)/build
NUM_CORES              ?= 8
export FLOW_HOME       ?= /opt/orfs/flow

.DEFAULT_GOAL          := slice-place
.PHONY: FORCE

# ----------------------------------------------------------------------------
# ORFS
# ----------------------------------------------------------------------------

# The platform assigns DONT_USE_CELLS with '=', so an addition holds only from the
# command line. DFFHQx4 has no scan twin, so synthesis must not pick it.
ASAP7_DONT_USE         := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The stock flow's stage rules race when make runs jobs side by side (CI runs
# the slice flow beside the sign-off runs), so each flow call is serial.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(ASAP7_DONT_USE)'

# Prints a variable as a settings file alone defines it.
setting = $(shell printf 'value:\n\t@echo $$(%s)\n' $(2) | \
  $(MAKE) -s --no-print-directory -f $(1) -f - value)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes. Each stage keeps a
# digest of its files and of its own sections of the settings, and the digest
# file is rewritten only when it differs.
section = awk -v want='$(2)' 'rule && /^\# [A-Z]/ { on = index(" " want " ", " " $$2 " ") > 0 } \
  { rule = /^\# -{20}/ } on' $(1)

define digest
	@mkdir -p $(@D)
	@{ cat $(1); $(call section,$(2),$(3)); $(if $(4),echo '$(4)';) } | sha1sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# ============================================================================
# Slice
# ============================================================================

SLICE_CONFIG           := $(PROJECT)/flow/txp_slice/config.mk
SLICE_WORK             := $(BUILD)/txp_slice
SLICE_RESULTS          := $(SLICE_WORK)/results/asap7/txp_slice/base
SLICE_LOGS             := $(SLICE_WORK)/logs/asap7/txp_slice/base
SLICE                   = $(call orfs,$(SLICE_CONFIG),$(SLICE_WORK))

SLICE_SYNTH_INPUTS      = $(call setting,$(SLICE_CONFIG),VERILOG_FILES) \
                          $(PROJECT)/constraints/txp_slice.sdc \
                          $(wildcard $(PROJECT)/flow/common/*)
SLICE_FLOORPLAN_INPUTS := $(addprefix $(PROJECT)/flow/txp_slice/,floorplan.tcl pdn.tcl pins.tcl)
SLICE_PLACE_INPUTS     := $(addprefix $(PROJECT)/flow/txp_slice/,crossbar_padding.tcl crossbar_region.tcl \
                            crossbar_region_end.tcl)
SLICE_SCAN_INPUTS      := $(PROJECT)/scripts/scan_stitch.tcl
SLICE_ROUTE_INPUTS     := $(PROJECT)/flow/txp_slice/route_layers.tcl
SLICE_CTS_INPUTS       := $(addprefix $(PROJECT)/flow/txp_slice/,clock_tree_setup.tcl clock_tree_repair.tcl)

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-scan slice-cts slice-grt slice-route \
        slice-final slice-check slice-check-bad

slice-synth:     $(SLICE_WORK)/synth.done
slice-floorplan: $(SLICE_WORK)/floorplan.done
slice-gpl:       $(SLICE_WORK)/gpl.done
slice-place:     $(SLICE_WORK)/place.done
slice-scan:      $(SLICE_WORK)/scan.done
slice-cts:       $(SLICE_WORK)/cts.done
slice-grt:       $(SLICE_WORK)/grt.done
slice-route:     $(SLICE_WORK)/route.done
slice-final:     $(SLICE_WORK)/final.done

$(SLICE_WORK)/synth.digest: FORCE
	$(call digest,$(SLICE_SYNTH_INPUTS),$(SLICE_CONFIG),Synthesis)

$(SLICE_WORK)/floorplan.digest: FORCE
	$(call digest,$(SLICE_FLOORPLAN_INPUTS),$(SLICE_CONFIG),Floorplan)

$(SLICE_WORK)/place.digest: FORCE
	$(call digest,$(SLICE_PLACE_INPUTS),$(SLICE_CONFIG),Placement)

$(SLICE_WORK)/scan.digest: FORCE
	$(call digest,$(SLICE_SCAN_INPUTS),$(SLICE_CONFIG),)

$(SLICE_WORK)/cts.digest: FORCE
	$(call digest,$(SLICE_CTS_INPUTS),$(SLICE_CONFIG),Clock)

$(SLICE_WORK)/route.digest: FORCE
	$(call digest,$(SLICE_ROUTE_INPUTS),$(SLICE_CONFIG),Routing)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(SLICE_WORK)/synth.done: $(SLICE_WORK)/synth.digest
	$(SLICE) clean_synth
	$(SLICE) synth
	$(PROJECT)/scripts/cell_count.sh $(SLICE_RESULTS)/1_2_yosys.v | tee $(SLICE_WORK)/synth_cells.txt
	touch $@

$(SLICE_WORK)/floorplan.done: $(SLICE_WORK)/synth.done $(SLICE_WORK)/floorplan.digest
	$(SLICE) clean_floorplan
	$(SLICE) floorplan
	touch $@

# Global placement is where CI stops. The flow fails there on a constraint that
# matches nothing (as the original SDC is read) or an unconstrained endpoint.
$(SLICE_WORK)/gpl.done: $(SLICE_WORK)/floorplan.done $(SLICE_WORK)/place.digest
	$(SLICE) clean_place
	$(SLICE) 3_3_place_gp
	@! awk '/^read_sdc/ { on = 1 } on && /WARNING STA/' $(SLICE_LOGS)/1_synth.log | grep .
	cp $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_WORK)/gpl.odb
	touch $@

$(SLICE_WORK)/place.done: $(SLICE_WORK)/gpl.done
	$(SLICE) 3_6_place_repair_timing
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_WORK)/placed.odb
	cp $(SLICE_RESULTS)/3_place.sdc $(SLICE_WORK)/placed.sdc
	touch $@

# The stitched database replaces ORFS's 3_place.odb, from which the tree starts.
$(SLICE_WORK)/scan.done: $(SLICE_WORK)/place.done $(SLICE_WORK)/scan.digest
	SCAN_SOURCE_DB=$(SLICE_WORK)/placed.odb SCAN_DB=$(SLICE_WORK)/scanned.odb \
	SCAN_CHAINS_FILE=$(SLICE_WORK)/scan_chains.txt \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(PROJECT)/scripts/scan_stitch.tcl >$(SLICE_WORK)/scan.log 2>&1 \
	  || { tail -20 $(SLICE_WORK)/scan.log; exit 1; }
	grep 'FLW-0946' $(SLICE_WORK)/scan.log
	$(MAKE) --no-print-directory slice-check SLICE_CHECK_DB=$(SLICE_WORK)/scanned.odb
	cp $(SLICE_WORK)/scanned.odb $(SLICE_RESULTS)/3_place.odb
	cp $(SLICE_WORK)/placed.sdc $(SLICE_RESULTS)/3_place.sdc
	touch $@

$(SLICE_WORK)/cts.done: $(SLICE_WORK)/scan.done $(SLICE_WORK)/cts.digest
	$(SLICE) clean_cts
	$(SLICE) cts
	touch $@

# Detailed routing starts only from a global route without overflow (the flow
# stops on one) and with setup slack at SS no worse than ROUTE_SETUP_FLOOR ps.
ROUTE_SETUP_FLOOR      ?= -20

$(SLICE_WORK)/grt.done: $(SLICE_WORK)/cts.done $(SLICE_WORK)/route.digest
	$(SLICE) clean_route
	$(SLICE) grt
	@awk -v floor=$(ROUTE_SETUP_FLOOR) '/"globalroute__timing__setup__ws"/ { found = 1; \
	   gsub(/[^-0-9.e]/, "", $$2); print "global route setup WNS " $$2 " ps, floor " floor; low = $$2 + 0 < floor } \
	   END { exit !found || low }' FS=: $(SLICE_LOGS)/5_1_grt.json
	touch $@

$(SLICE_WORK)/route.done: $(SLICE_WORK)/grt.done
	$(SLICE) route
	touch $@

$(SLICE_WORK)/final.done: $(SLICE_WORK)/route.done
	$(SLICE) clean_finish
	$(SLICE) finish
	touch $@

# The last misses are repaired on the routed slice, in a flow variant of its own.
SLICE_ECO               = $(SLICE) FLOW_VARIANT=eco
SLICE_ECO_RESULTS      := $(SLICE_WORK)/results/asap7/txp_slice/eco

# The first round repairs and routes again; the second swaps thresholds on its
# extracted result, which leaves the routing as it is. 6_route.* keeps the
# first round's result as the second round's input. The third repairs slew,
# capacitance and clock slew with wider margins and routes the changed nets.
# The fourth repairs the paths from input ports (a clock gate's enable, and
# the delay cells of port registers) on global route estimates, and the fifth
# chooses those delay cells again on its extraction and repairs hold; each
# routes its changed nets. The sixth swaps thresholds for hold, which keeps
# the routing, and the seventh puts a buffer between each input port and the
# logic that it reaches and routes the changed nets.
.PHONY: slice-eco
slice-eco: $(SLICE_WORK)/eco_port_buffer.done

$(SLICE_WORK)/eco.digest: FORCE
	$(call digest,$(PROJECT)/flow/txp_slice/eco.tcl $(PROJECT)/constraints/txp_slice.sdc,$(SLICE_CONFIG),Finishing)

$(SLICE_WORK)/eco_vt.digest: FORCE
	$(call digest,$(PROJECT)/flow/txp_slice/eco_vt.tcl,$(SLICE_CONFIG),Finishing)

$(SLICE_WORK)/eco_slew.digest: FORCE
	$(call digest,$(PROJECT)/flow/txp_slice/eco_slew.tcl,$(SLICE_CONFIG),Finishing)

$(SLICE_WORK)/eco_port.digest: FORCE
	$(call digest,$(PROJECT)/flow/txp_slice/eco_port.tcl,$(SLICE_CONFIG),Finishing)

$(SLICE_WORK)/eco_delay.digest: FORCE
	$(call digest,$(addprefix $(PROJECT)/flow/txp_slice/,eco_delay.tcl port_delay.tcl),$(SLICE_CONFIG),Finishing)

$(SLICE_WORK)/eco_hold_vt.digest: FORCE
	$(call digest,$(PROJECT)/flow/txp_slice/eco_hold_vt.tcl,$(SLICE_CONFIG),Finishing)

$(SLICE_WORK)/eco_port_buffer.digest: FORCE
	$(call digest,$(PROJECT)/flow/txp_slice/eco_port_buffer.tcl,$(SLICE_CONFIG),Finishing)

$(SLICE_WORK)/eco.done: $(SLICE_WORK)/final.done $(SLICE_WORK)/eco.digest
	rm -rf $(SLICE_ECO_RESULTS) $(SLICE_WORK)/logs/asap7/txp_slice/eco $(SLICE_WORK)/reports/asap7/txp_slice/eco
	mkdir -p $(SLICE_ECO_RESULTS) $(SLICE_WORK)/logs/asap7/txp_slice/eco $(SLICE_WORK)/reports/asap7/txp_slice/eco
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(SLICE_RESULTS)/$$file $(SLICE_ECO_RESULTS)/; done
	for suffix in odb sdc spef; do cp $(SLICE_RESULTS)/6_final.$$suffix $(SLICE_ECO_RESULTS)/6_eco_in.$$suffix; done
	$(SLICE_ECO) run RUN_SCRIPT=$(PROJECT)/flow/txp_slice/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(SLICE_ECO) do-6_report
	$(SLICE_ECO) do-gds
	for suffix in odb spef; do cp $(SLICE_ECO_RESULTS)/6_final.$$suffix $(SLICE_ECO_RESULTS)/6_route.$$suffix; done
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_route.sdc
	touch $@

$(SLICE_WORK)/eco_vt.done: $(SLICE_WORK)/eco.done $(SLICE_WORK)/eco_vt.digest
	for suffix in odb sdc spef; do cp $(SLICE_ECO_RESULTS)/6_route.$$suffix $(SLICE_ECO_RESULTS)/6_eco_vt_in.$$suffix; done
	$(SLICE_ECO) run RUN_SCRIPT=$(PROJECT)/flow/txp_slice/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	$(SLICE_ECO) do-6_report
	$(SLICE_ECO) do-gds
	touch $@

$(SLICE_WORK)/eco_slew.done: $(SLICE_WORK)/eco_vt.done $(SLICE_WORK)/eco_slew.digest
	for suffix in odb spef; do cp $(SLICE_ECO_RESULTS)/6_final.$$suffix $(SLICE_ECO_RESULTS)/6_eco_slew_in.$$suffix; done
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_eco_slew_in.sdc
	$(SLICE_ECO) run RUN_SCRIPT=$(PROJECT)/flow/txp_slice/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_slew
	$(SLICE_ECO) do-6_report
	$(SLICE_ECO) do-gds
	touch $@

$(SLICE_WORK)/eco_port.done: $(SLICE_WORK)/eco_slew.done $(SLICE_WORK)/eco_port.digest
	for suffix in odb spef; do cp $(SLICE_ECO_RESULTS)/6_final.$$suffix $(SLICE_ECO_RESULTS)/6_eco_port_in.$$suffix; done
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_eco_port_in.sdc
	$(SLICE_ECO) run RUN_SCRIPT=$(PROJECT)/flow/txp_slice/eco_port.tcl RUN_LOG_NAME_STEM=6_0_eco_port
	$(SLICE_ECO) do-6_report
	$(SLICE_ECO) do-gds
	touch $@

$(SLICE_WORK)/eco_delay.done: $(SLICE_WORK)/eco_port.done $(SLICE_WORK)/eco_delay.digest
	for suffix in odb spef; do cp $(SLICE_ECO_RESULTS)/6_final.$$suffix $(SLICE_ECO_RESULTS)/6_eco_delay_in.$$suffix; done
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_eco_delay_in.sdc
	$(SLICE_ECO) run RUN_SCRIPT=$(PROJECT)/flow/txp_slice/eco_delay.tcl RUN_LOG_NAME_STEM=6_0_eco_delay
	$(SLICE_ECO) do-6_report
	$(SLICE_ECO) do-gds
	touch $@

$(SLICE_WORK)/eco_hold_vt.done: $(SLICE_WORK)/eco_delay.done $(SLICE_WORK)/eco_hold_vt.digest
	for suffix in odb spef; do cp $(SLICE_ECO_RESULTS)/6_final.$$suffix $(SLICE_ECO_RESULTS)/6_eco_hold_vt_in.$$suffix; done
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_eco_hold_vt_in.sdc
	$(SLICE_ECO) run RUN_SCRIPT=$(PROJECT)/flow/txp_slice/eco_hold_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_vt
	$(SLICE_ECO) do-6_report
	$(SLICE_ECO) do-gds
	touch $@

$(SLICE_WORK)/eco_port_buffer.done: $(SLICE_WORK)/eco_hold_vt.done $(SLICE_WORK)/eco_port_buffer.digest
	for suffix in odb spef; do cp $(SLICE_ECO_RESULTS)/6_final.$$suffix $(SLICE_ECO_RESULTS)/6_eco_port_buffer_in.$$suffix; done
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_eco_port_buffer_in.sdc
	$(SLICE_ECO) run RUN_SCRIPT=$(PROJECT)/flow/txp_slice/eco_port_buffer.tcl RUN_LOG_NAME_STEM=6_0_eco_port_buffer
	$(SLICE_ECO) do-6_report
	$(SLICE_ECO) do-gds
	touch $@

# The two crossbars' cells over the banks of a slice database (CROSSBAR_DB), as
# drawn in runs/slice_s09_crossbars.png and runs/slice_s10_crossbars.png.
CROSSBAR_DB            ?= $(SLICE_RESULTS)/5_1_grt.odb
CROSSBAR_PNG           ?= $(SLICE_WORK)/crossbars.png

.PHONY: slice-crossbar-picture
slice-crossbar-picture:
	BOXES_DB=$(CROSSBAR_DB) BOXES_FILE=$(SLICE_WORK)/crossbar_boxes.txt \
	  $(OPENROAD) -exit -no_init $(PROJECT)/scripts/crossbar_boxes.tcl
	klayout -zz -r $(PROJECT)/scripts/crossbar_picture.py -rd boxes=$(SLICE_WORK)/crossbar_boxes.txt \
	  -rd out=$(CROSSBAR_PNG) -rd width=300

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

OPENROAD               ?= $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad
SLICE_CHECK_DB         ?= $(SLICE_WORK)/placed.odb
SLICE_CHECK_CONFIG     ?= $(SLICE_CONFIG)
SLICE_CHECK_OPTIONS    ?=

slice-check:
	CHECK_DB=$(SLICE_CHECK_DB) CHECK_CONFIG=$(SLICE_CHECK_CONFIG) CHECK_OPTIONS='$(SLICE_CHECK_OPTIONS)' \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(PROJECT)/scripts/check_floorplan.tcl

# The check must fail on a bank moved out of its column and on a flow that
# routes above M6.
slice-check-bad: $(SLICE_WORK)/place.done
	SOURCE_DB=$(SLICE_WORK)/placed.odb MOVED_DB=$(SLICE_WORK)/moved_bank.odb \
	  $(OPENROAD) -exit -no_init $(PROJECT)/tests/cases/move_bank.tcl
	! $(MAKE) --no-print-directory slice-check SLICE_CHECK_DB=$(SLICE_WORK)/moved_bank.odb \
	  SLICE_CHECK_OPTIONS='$(SLICE_CHECK_OPTIONS)'
	! $(MAKE) --no-print-directory slice-check SLICE_CHECK_CONFIG=$(PROJECT)/tests/cases/routing_above_m6.mk \
	  SLICE_CHECK_OPTIONS='$(SLICE_CHECK_OPTIONS)'

-include $(PROJECT)/flow/txp_top/top.mk

# ============================================================================
# Continuous integration
# ============================================================================

# The RTL is frozen at commit 264c669, so CI also holds it to the coverage
# bar of the sign-off command.
CI_OUT                 := $(BUILD)/ci
SIGNOFF                ?= signoff
CI_FUNCTION_CHECKS     ?= lock,design,bench,mutants,coverage
CI_JOBS                ?= 4

.PHONY: ci ci-function ci-function-slice ci-function-top ci-flow ci-early ci-check

# The two function runs and the slice flow go side by side, then the checks
# that need the placed slice, the four-state run and the damaged inputs of the
# scan input proof and the clamp net check.
ci:
	$(MAKE) --no-print-directory -j3 ci-function-slice ci-function-top ci-flow NUM_CORES=$(CI_JOBS)
	$(MAKE) --no-print-directory ci-early ci-check fourstate scan-in-proof-bad clamp-check-bad eco-result-bad

ci-function: ci-function-slice ci-function-top

# Each signoff run gets its own folder, since a run empties it first.
ci-function-slice:
	$(SIGNOFF) run signoff/txp_slice.toml -j $(CI_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/slice_function

ci-function-top:
	$(SIGNOFF) run signoff/txp_top.toml -j $(CI_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/top_function

# The slice is placed and stitched, so that the top's early run reads a slice
# view with its scan chains, through which the scan input exception of func
# and func_off matches its paths.
ci-flow: slice-scan

ci-early: slice-gpl top-synth
	$(SIGNOFF) run signoff/txp_slice.toml -j $(NUM_CORES) --early $(SLICE_WORK)/gpl.odb --out $(CI_OUT)/slice_early
	$(SIGNOFF) run signoff/txp_top.toml -j $(NUM_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/top_early

ci-check: slice-gpl
	$(MAKE) --no-print-directory slice-check SLICE_CHECK_DB=$(SLICE_WORK)/gpl.odb SLICE_CHECK_OPTIONS='--global --no-chains'

-include $(PROJECT)/tests/fourstate/fourstate.mk
-include $(PROJECT)/scripts/scan.mk
-include $(PROJECT)/scripts/flat.mk
-include $(PROJECT)/scripts/ir.mk
-include $(PROJECT)/scripts/handoff.mk
-include $(PROJECT)/scripts/clamp.mk

# ============================================================================
# Targets that sign-off does not measure
# ============================================================================

SLVT_DBS               ?= $(TOP_FINAL_RESULTS)/6_final.odb $(SLICE_ECO_RESULTS)/6_final.odb*4

.PHONY: slvt-check slvt-check-bad

# The block has one top and four slices, so the slice counts four times.
slvt-check:
	SHARE_DB='$(SLVT_DBS)' SHARE_LIMIT=32 openroad -exit -no_init $(PROJECT)/scripts/slvt_share.tcl

# A limit below the measured share must fail.
slvt-check-bad:
	! SHARE_DB='$(SLVT_DBS)' SHARE_LIMIT=1 openroad -exit -no_init $(PROJECT)/scripts/slvt_share.tcl

# ============================================================================
# Sign-off
# ============================================================================

# Every level from its sources to GDS, then the sign-off command and the
# project's own scripts. make -k runs every part regardless of a failed one.
SIGNOFF_OUT            := $(BUILD)/signoff

.PHONY: signoff signoff-slice signoff-top signoff-scripts

signoff:
	$(MAKE) --no-print-directory -k signoff-slice signoff-top signoff-scripts

signoff-slice: slice-eco
	$(SIGNOFF) run signoff/txp_slice.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/txp_slice

signoff-top: slice-abstract top-signoff-vt
	$(SIGNOFF) run signoff/txp_top.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/txp_top

# The scripts read the final databases, so those come first.
signoff-scripts: slice-eco top-signoff-vt
	$(MAKE) --no-print-directory -k slvt-check scan-slice scan-top fourstate flat-timing clock-flat scan-in-proof clamp-check ir-sum
