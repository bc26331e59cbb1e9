# ============================================================================
# top.mk  Top-level flow of txp_top and the slice abstract
# ============================================================================

# Included by the project Makefile, which provides PROJECT, BUILD, orfs,
# digest and the slice's work folders.

TOP_CONFIG             := $(PROJECT)/flow/txp_top/config.mk
TOP_WORK               := $(BUILD)/txp_top
TOP_RESULTS            := $(TOP_WORK)/results/asap7/txp_top/base
TOP_LOGS               := $(TOP_WORK)/logs/asap7/txp_top/base
TOP_SLICE_RTL           = $(call setting,$(SLICE_CONFIG),VERILOG_FILES)
TOP                     = $(call orfs,$(TOP_CONFIG),$(TOP_WORK)) SLICE_RTL='$(TOP_SLICE_RTL)'
TOP_OPENROAD           := openroad -exit -no_init -threads $(NUM_CORES)

TOP_SYNTH_INPUTS        = $(filter-out $(TOP_SLICE_RTL),$(sort $(wildcard $(PROJECT)/rtl/*.sv))) \
                          $(PROJECT)/constraints/txp_top.sdc \
                          $(wildcard $(PROJECT)/flow/common/*)
TOP_FLOORPLAN_INPUTS    = $(addprefix $(PROJECT)/flow/txp_top/,floorplan.tcl pins.tcl pdn.tcl pdn_join.tcl) \
                          $(BUILD)/txp_slice_abstract/txp_slice.lef
TOP_PLACE_INPUTS        = $(PROJECT)/flow/txp_top/bands.tcl

TOP_SCAN_INPUTS         = $(PROJECT)/scripts/scan_stitch.tcl
TOP_CTS_INPUTS          = $(addprefix $(PROJECT)/flow/txp_top/,clock_tree_setup.tcl clock_tree_repair.tcl)

.PHONY: top-synth top-floorplan top-place top-scan top-cts top-grt top-route top-final top-report top-picture slice-abstract

top-synth:      $(TOP_WORK)/synth.done
top-floorplan:  $(TOP_WORK)/floorplan.done
top-place:      $(TOP_WORK)/place.done
top-scan:       $(TOP_WORK)/scan.done
top-cts:        $(TOP_WORK)/cts.done
top-grt:        $(TOP_WORK)/grt.done
top-route:      $(TOP_WORK)/route.done
top-final:      $(TOP_WORK)/final.done
slice-abstract: $(BUILD)/txp_slice_abstract/abstract.done

$(TOP_WORK)/synth.digest: FORCE
	$(call digest,$(TOP_SYNTH_INPUTS),$(TOP_CONFIG),Synthesis Macros)

# The floorplan follows the slice's LEF, and the later stages its timing views
# only by the tools that read them, so new views alone redo no stage.
$(TOP_WORK)/floorplan.digest: FORCE | $(BUILD)/txp_slice_abstract/abstract.done
	$(call digest,$(TOP_FLOORPLAN_INPUTS),$(TOP_CONFIG),Floorplan)

$(TOP_WORK)/place.digest: FORCE
	$(call digest,$(TOP_PLACE_INPUTS),$(TOP_CONFIG),Placement)

$(TOP_WORK)/scan.digest: FORCE
	$(call digest,$(TOP_SCAN_INPUTS),$(TOP_CONFIG),Scan)

$(TOP_WORK)/cts.digest: FORCE
	$(call digest,$(TOP_CTS_INPUTS),$(TOP_CONFIG),Clock)

$(TOP_WORK)/route.digest: FORCE
	$(call digest,$(PROJECT)/flow/txp_top/grt_repair.tcl,$(TOP_CONFIG),Routing)

$(TOP_WORK)/final.digest: FORCE
	$(call digest,,$(TOP_CONFIG),Finishing)

# ============================================================================
# Slice abstract
# ============================================================================

# The views come from the furthest stage of the slice that exists, and
# among placed copies (the slice flow's own before and after scan stitching,
# and the ORFS results) from the newest. source.txt names the database. Each
# corner runs in a session of its own.
ABSTRACT_WORK          := $(BUILD)/txp_slice_abstract
newest                  = $(if $(1),$(firstword $(shell ls -t $(1))))
ABSTRACT_DB            ?= $(firstword $(wildcard $(SLICE_ECO_RESULTS)/6_final.odb $(addprefix $(SLICE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)) \
                            $(call newest,$(wildcard $(SLICE_WORK)/scanned.odb $(SLICE_WORK)/placed.odb $(SLICE_RESULTS)/3_6_place_repair_timing.odb)) \
                            $(wildcard $(SLICE_RESULTS)/2_floorplan.odb))
ASAP7_LIB_DIR          := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LIB_NAMES         = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                          SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
abstract_libs           = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(ASAP7_LIB_NAMES)))) \
                          $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
abstract_view           = @ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(call abstract_libs,$(2))" ABSTRACT_DB=$(ABSTRACT_DB) \
                          ABSTRACT_DIR=$(ABSTRACT_WORK) ABSTRACT_SDC=$(ABSTRACT_WORK)/txp_slice.sdc \
                          PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
                          $(TOP_OPENROAD) $(PROJECT)/flow/txp_top/abstract.tcl >$(ABSTRACT_WORK)/abstract_$(1).log 2>&1 \
                          || { tail -20 $(ABSTRACT_WORK)/abstract_$(1).log; exit 1; }; tail -1 $(ABSTRACT_WORK)/abstract_$(1).log

$(ABSTRACT_WORK)/abstract.done: $(ABSTRACT_DB) $(PROJECT)/constraints/txp_slice.sdc $(PROJECT)/flow/txp_top/abstract.tcl
	@test -n "$(ABSTRACT_DB)" || { echo "slice-abstract: no slice database under $(SLICE_RESULTS)"; exit 1; }
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $(PROJECT)/constraints/txp_slice.sdc >$(@D)/txp_slice.sdc
	$(call abstract_view,slow,SS)
	$(call abstract_view,typical,TT)
	$(call abstract_view,fast,FF)
	echo "$(ABSTRACT_DB)" >$(@D)/source.txt
	touch $@

# ============================================================================
# Top stages
# ============================================================================

# Synthesis needs only the slice's ports, so a new abstract does not redo it.
$(TOP_WORK)/synth.done: $(TOP_WORK)/synth.digest | $(ABSTRACT_WORK)/abstract.done
	$(TOP) clean_synth
	$(TOP) synth
	awk '$$2 ~ /^[0-9.E+-]+$$/ && $$3 ~ /_ASAP7_|^fake|^txp_/ { \
	       kind = $$3 ~ /^(fake|txp_)/ ? "macro" : $$3 ~ /^(DFF|SDF|DHL|DLL|ICG)/ ? "sequential" : \
	              $$3 ~ /^(BUF|INV|HB)/ ? "buffer" : $$3 ~ /^TIE/ ? "tie" : "logic"; \
	       count[kind] += $$1; total += $$1 } \
	     END { printf "cells %d: logic %d, sequential %d, buffer %d, tie %d, macro %d\n", total, \
	           count["logic"], count["sequential"], count["buffer"], count["tie"], count["macro"] }' \
	  $(TOP_WORK)/reports/asap7/txp_top/base/synth_stat.txt | tee $(TOP_WORK)/synth_cells.txt
	touch $@

# The digests decide what is redone. ORFS's own targets would also redo
# synthesis whenever an RTL file or a slice view is newer than its netlist, so
# the later stages run by their do- targets.
$(TOP_WORK)/floorplan.done: $(TOP_WORK)/synth.done $(TOP_WORK)/floorplan.digest
	$(TOP) clean_floorplan
	$(TOP) do-floorplan
	touch $@

$(TOP_WORK)/place.done: $(TOP_WORK)/floorplan.done $(TOP_WORK)/place.digest
	$(TOP) clean_place
	$(TOP) do-place
	$(TOP) do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_WORK)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_WORK)/placed.sdc
	$(MAKE) --no-print-directory top-report
	touch $@

# The stitched database replaces ORFS's 3_place.odb, from which the tree starts.
$(TOP_WORK)/scan.done: $(TOP_WORK)/place.done $(TOP_WORK)/scan.digest
	SCAN_SOURCE_DB=$(TOP_WORK)/placed.odb SCAN_DB=$(TOP_WORK)/scanned.odb \
	SCAN_CHAINS_FILE=$(TOP_WORK)/scan_chains.txt SCAN_ASYNC_INPUTS=pwr_off_ack \
	  $(TOP_OPENROAD) $(PROJECT)/scripts/scan_stitch.tcl >$(TOP_WORK)/scan.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/scan.log; exit 1; }
	grep 'FLW-0938' $(TOP_WORK)/scan.log
	grep 'FLW-0946' $(TOP_WORK)/scan.log
	cp $(TOP_WORK)/scanned.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_WORK)/placed.sdc $(TOP_RESULTS)/3_place.sdc
	touch $@

$(TOP_WORK)/cts.done: $(TOP_WORK)/scan.done $(TOP_WORK)/cts.digest
	$(TOP) clean_cts
	$(TOP) do-cts
	touch $@

# Detailed routing starts only from a global route without overflow (the flow
# stops on one) and with setup slack at SS no worse than TOP_ROUTE_SETUP_FLOOR ps
# after the project's repair step (grt_repair.tcl), which reads the flow's
# result and writes 5_1_grt.odb again.
TOP_ROUTE_SETUP_FLOOR  ?= -20

$(TOP_WORK)/grt.done: $(TOP_WORK)/cts.done $(TOP_WORK)/route.digest
	$(TOP) clean_route
	$(TOP) do-grt
	for suffix in odb sdc; do cp $(TOP_RESULTS)/5_1_grt.$$suffix $(TOP_RESULTS)/5_1_grt_flow.$$suffix; done
	$(TOP) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	@awk -v floor=$(TOP_ROUTE_SETUP_FLOOR) '/FLW-0730.*after:/ { found = 1; \
	   match($$0, /setup WNS [-0-9.]+/); wns = substr($$0, RSTART + 10, RLENGTH - 10); \
	   print "global route setup WNS " wns " ps, floor " floor; low = wns + 0 < floor } \
	   END { exit !found || low }' $(TOP_LOGS)/5_1_grt_repair.log
	touch $@

$(TOP_WORK)/route.done: $(TOP_WORK)/grt.done
	$(TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP_WORK)/final.done: $(TOP_WORK)/route.done $(TOP_WORK)/final.digest $(SLICE_WORK)/eco_port_buffer.done
	$(TOP) clean_finish
	$(TOP) do-finish
	$(TOP) do-gds
	touch $@

# The last misses are repaired on the routed top in two ECO rounds, each in a
# flow variant of its own: eco_clock.tcl mends the clock tree (repeaters in
# the H's arms, leaf clones for far register clock pins, port register moves),
# and eco.tcl repairs slew, setup and hold on the first round's extraction,
# which the slice views' edge limits enter. Each routes only its changed nets.
TOP_ECO_CLOCK           = $(TOP) FLOW_VARIANT=eco_clock
TOP_ECO_CLOCK_RESULTS  := $(TOP_WORK)/results/asap7/txp_top/eco_clock
TOP_ECO                 = $(TOP) FLOW_VARIANT=eco
TOP_ECO_RESULTS        := $(TOP_WORK)/results/asap7/txp_top/eco
eco_folders             = $(foreach kind,results logs reports,$(TOP_WORK)/$(kind)/asap7/txp_top/$(1))

# The second round's netlist is routed again as a whole (reroute.tcl), with
# threshold swaps that keep the layout (eco_vt.tcl). The repair stage on that
# result (eco_repair.tcl) is routed again as a whole too, since its router on
# only the changed nets did not converge (run T13), and so is the trim stage
# on that result (eco_trim.tcl) and the sign-off ECO on the trim stage's
# threshold swaps (eco_signoff.tcl). The first round's threshold swaps give
# the top's final layout (run T17), which sign-off, flat timing, scan and the
# hand-off read. The sign-off ECO's second round on that layout (final
# variants, run T18) missed setup at sign-off and is not used.
TOP_REROUTE_RESULTS      := $(TOP_WORK)/results/asap7/txp_top/reroute
TOP_ECO_VT_RESULTS       := $(TOP_WORK)/results/asap7/txp_top/eco_vt
TOP_ECO_REPAIR_RESULTS   := $(TOP_WORK)/results/asap7/txp_top/eco_repair
TOP_REPAIR_ROUTE_RESULTS := $(TOP_WORK)/results/asap7/txp_top/repair_route
TOP_REPAIR_VT_RESULTS    := $(TOP_WORK)/results/asap7/txp_top/repair_vt
TOP_ECO_TRIM_RESULTS     := $(TOP_WORK)/results/asap7/txp_top/eco_trim
TOP_TRIM_ROUTE_RESULTS   := $(TOP_WORK)/results/asap7/txp_top/trim_route
TOP_TRIM_VT_RESULTS      := $(TOP_WORK)/results/asap7/txp_top/trim_vt
TOP_ECO_SIGNOFF_RESULTS  := $(TOP_WORK)/results/asap7/txp_top/eco_signoff
TOP_SIGNOFF_ROUTE_RESULTS := $(TOP_WORK)/results/asap7/txp_top/signoff_route
TOP_SIGNOFF_VT_RESULTS   := $(TOP_WORK)/results/asap7/txp_top/signoff_vt
TOP_ECO_FINAL_RESULTS    := $(TOP_WORK)/results/asap7/txp_top/eco_final
TOP_FINAL_ROUTE_RESULTS  := $(TOP_WORK)/results/asap7/txp_top/final_route
TOP_FINAL_VT_RESULTS     := $(TOP_WORK)/results/asap7/txp_top/final_vt
TOP_FINAL_RESULTS        := $(TOP_SIGNOFF_VT_RESULTS)

.PHONY: top-eco
top-eco: $(TOP_WORK)/eco.done

TOP_ECO_CLOCK_INPUTS    = $(addprefix $(PROJECT)/flow/txp_top/,eco_clock.tcl eco_route.tcl) $(PROJECT)/constraints/txp_top.sdc
TOP_ECO_INPUTS          = $(addprefix $(PROJECT)/flow/txp_top/,eco.tcl eco_route.tcl pdn_eco.tcl) $(PROJECT)/constraints/txp_top.sdc

$(TOP_WORK)/eco_clock.digest: FORCE
	$(call digest,$(TOP_ECO_CLOCK_INPUTS),$(TOP_CONFIG),Finishing)

$(TOP_WORK)/eco.digest: FORCE
	$(call digest,$(TOP_ECO_INPUTS),$(TOP_CONFIG),Finishing)

$(TOP_WORK)/eco_clock.done: $(TOP_WORK)/final.done $(TOP_WORK)/eco_clock.digest $(ABSTRACT_WORK)/abstract.done
	rm -rf $(call eco_folders,eco_clock)
	mkdir -p $(call eco_folders,eco_clock)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_ECO_CLOCK_RESULTS)/; done
	for suffix in odb sdc spef; do cp $(TOP_RESULTS)/6_final.$$suffix $(TOP_ECO_CLOCK_RESULTS)/6_eco_clock_in.$$suffix; done
	$(TOP_ECO_CLOCK) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/eco_clock.tcl RUN_LOG_NAME_STEM=6_0_eco_clock
	$(TOP_ECO_CLOCK) do-6_report
	touch $@

$(TOP_WORK)/eco.done: $(TOP_WORK)/eco_clock.done $(TOP_WORK)/eco.digest $(ABSTRACT_WORK)/abstract.done
	rm -rf $(call eco_folders,eco)
	mkdir -p $(call eco_folders,eco)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_ECO_RESULTS)/; done
	for suffix in odb spef; do cp $(TOP_ECO_CLOCK_RESULTS)/6_final.$$suffix $(TOP_ECO_RESULTS)/6_eco_in.$$suffix; done
	cp $(TOP_ECO_CLOCK_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_eco_in.sdc
	$(TOP_ECO) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  TOP_ECO_PRIOR_NETS=$(TOP_WORK)/reports/asap7/txp_top/eco_clock/6_eco_clock_drc.rpt.nets
	$(TOP_ECO) do-6_report
	$(TOP_ECO) do-gds
	touch $@

# The second round's result is routed further, without edits, in a variant of
# its own (eco_drc.tcl).
TOP_ECO_DRC             = $(TOP) FLOW_VARIANT=eco_drc
TOP_ECO_DRC_RESULTS    := $(TOP_WORK)/results/asap7/txp_top/eco_drc

.PHONY: top-eco-drc
top-eco-drc: $(TOP_WORK)/eco_drc.done

$(TOP_WORK)/eco_drc.digest: FORCE
	$(call digest,$(addprefix $(PROJECT)/flow/txp_top/,eco_drc.tcl eco_route.tcl),$(TOP_CONFIG),Finishing)

$(TOP_WORK)/eco_drc.done: $(TOP_WORK)/eco.done $(TOP_WORK)/eco_drc.digest
	rm -rf $(call eco_folders,eco_drc)
	mkdir -p $(call eco_folders,eco_drc)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_ECO_DRC_RESULTS)/; done
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_DRC_RESULTS)/6_eco_drc_in.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_DRC_RESULTS)/6_eco_drc_in.sdc
	$(TOP_ECO_DRC) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/eco_drc.tcl RUN_LOG_NAME_STEM=6_0_eco_drc \
	  TOP_ECO_PRIOR_NETS=$(TOP_WORK)/reports/asap7/txp_top/eco/6_eco_drc.rpt.nets
	$(TOP_ECO_DRC) do-6_report
	$(TOP_ECO_DRC) do-gds
	touch $@

# Repeaters on the long nets, leaf clones and the coalescer banks' straps are
# added to the second round's netlist in a variant of their own
# (eco_place.tcl), which ends at a global route.
TOP_ECO_PLACE           = $(TOP) FLOW_VARIANT=eco_place
TOP_ECO_PLACE_RESULTS  := $(TOP_WORK)/results/asap7/txp_top/eco_place

.PHONY: top-eco-place
top-eco-place: $(TOP_WORK)/eco_place.done

$(TOP_WORK)/eco_place.digest: FORCE
	$(call digest,$(addprefix $(PROJECT)/flow/txp_top/,eco_place.tcl pdn_banks.tcl prune_clock.tcl) \
	  $(PROJECT)/flow/common/connect_supplies.tcl $(PROJECT)/constraints/txp_top.sdc,$(TOP_CONFIG),Finishing)

$(TOP_WORK)/eco_place.done: $(TOP_WORK)/eco.done $(TOP_WORK)/eco_place.digest
	rm -rf $(call eco_folders,eco_place)
	mkdir -p $(call eco_folders,eco_place)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_ECO_PLACE_RESULTS)/; done
	for suffix in odb spef; do cp $(TOP_ECO_RESULTS)/6_final.$$suffix $(TOP_ECO_PLACE_RESULTS)/6_eco_place_in.$$suffix; done
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_PLACE_RESULTS)/6_eco_place_in.sdc
	$(TOP_ECO_PLACE) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/eco_place.tcl RUN_LOG_NAME_STEM=6_0_eco_place
	touch $@

# The placement ECO's result is routed as a whole in a variant of its own
# (reroute.tcl): pin access, a fresh global route and the detailed router
# until it converges. TOP_REROUTE_THREADS pins the router's thread count, so
# that a run repeats.
TOP_REROUTE_THREADS    ?= 12
TOP_REROUTE             = $(TOP) FLOW_VARIANT=reroute NUM_CORES=$(TOP_REROUTE_THREADS)

.PHONY: top-reroute
top-reroute: $(TOP_WORK)/reroute.done

$(TOP_WORK)/reroute.digest: FORCE
	$(call digest,$(PROJECT)/flow/txp_top/reroute.tcl $(PROJECT)/flow/common/connect_supplies.tcl,$(TOP_CONFIG),Finishing)

$(TOP_WORK)/reroute.done: $(TOP_WORK)/eco_place.done $(TOP_WORK)/reroute.digest
	rm -rf $(call eco_folders,reroute)
	mkdir -p $(call eco_folders,reroute)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_REROUTE_RESULTS)/; done
	cp $(TOP_ECO_PLACE_RESULTS)/6_eco_place.odb $(TOP_REROUTE_RESULTS)/6_reroute_in.odb
	cp $(TOP_ECO_PLACE_RESULTS)/6_eco_place.sdc $(TOP_REROUTE_RESULTS)/6_reroute_in.sdc
	$(TOP_REROUTE) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/reroute.tcl RUN_LOG_NAME_STEM=6_0_reroute
	$(TOP_REROUTE) do-6_report
	$(TOP_REROUTE) do-gds
	touch $@

# Threshold swaps on the rerouted top, in a variant of their own
# (eco_vt.tcl): no cell is added or moved, so no wire changes. The bank
# straps' V4 arrays too near a signal pin are removed there
# (bank_via_clear.tcl).
TOP_ECO_VT              = $(TOP) FLOW_VARIANT=eco_vt

.PHONY: top-eco-vt
top-eco-vt: $(TOP_WORK)/eco_vt.done

$(TOP_WORK)/eco_vt.digest: FORCE
	$(call digest,$(addprefix $(PROJECT)/flow/txp_top/,eco_vt.tcl bank_via_clear.tcl) $(PROJECT)/constraints/txp_top.sdc,$(TOP_CONFIG),Finishing)

$(TOP_WORK)/eco_vt.done: $(TOP_WORK)/reroute.done $(TOP_WORK)/eco_vt.digest
	rm -rf $(call eco_folders,eco_vt)
	mkdir -p $(call eco_folders,eco_vt)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_ECO_VT_RESULTS)/; done
	for suffix in odb spef; do cp $(TOP_REROUTE_RESULTS)/6_final.$$suffix $(TOP_ECO_VT_RESULTS)/6_eco_vt_in.$$suffix; done
	cp $(TOP_REROUTE_RESULTS)/6_1_fill.sdc $(TOP_ECO_VT_RESULTS)/6_eco_vt_in.sdc
	$(TOP_ECO_VT) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	$(TOP_ECO_VT) do-6_report
	$(TOP_ECO_VT) do-gds
	touch $@

# Hold cells, slew and setup repair and the port registers' clock pins on the
# threshold stage's result, in a variant of their own (eco_repair.tcl), which
# ends at a global route. TOP_ECO_REPAIR_THREADS pins its thread count, so
# that a run repeats, and the hold repair's margin is TOP_ECO_REPAIR_HOLD ps;
# both are part of the stage's digest.
TOP_ECO_REPAIR_THREADS ?= 8
TOP_ECO_REPAIR_HOLD    ?= 10
TOP_ECO_REPAIR_KNOBS    = threads=$(TOP_ECO_REPAIR_THREADS) hold_margin=$(TOP_ECO_REPAIR_HOLD)
TOP_ECO_REPAIR          = $(TOP) FLOW_VARIANT=eco_repair NUM_CORES=$(TOP_ECO_REPAIR_THREADS)

.PHONY: top-eco-repair
top-eco-repair: $(TOP_WORK)/eco_repair.done

$(TOP_WORK)/eco_repair.digest: FORCE
	$(call digest,$(addprefix $(PROJECT)/flow/txp_top/,eco_repair.tcl clock_measure.tcl port_clock.tcl) \
	  $(PROJECT)/constraints/txp_top.sdc,$(TOP_CONFIG),Finishing,$(TOP_ECO_REPAIR_KNOBS))

$(TOP_WORK)/eco_repair.done: $(TOP_WORK)/eco_vt.done $(TOP_WORK)/eco_repair.digest
	rm -rf $(call eco_folders,eco_repair)
	mkdir -p $(call eco_folders,eco_repair)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_ECO_REPAIR_RESULTS)/; done
	for suffix in odb spef; do cp $(TOP_ECO_VT_RESULTS)/6_final.$$suffix $(TOP_ECO_REPAIR_RESULTS)/6_eco_repair_in.$$suffix; done
	cp $(TOP_ECO_VT_RESULTS)/6_1_fill.sdc $(TOP_ECO_REPAIR_RESULTS)/6_eco_repair_in.sdc
	$(TOP_ECO_REPAIR) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair \
	  TOP_ECO_REPAIR_HOLD_MARGIN=$(TOP_ECO_REPAIR_HOLD)
	touch $@

# The repair stage's result is routed again as a whole (reroute.tcl) in the
# repair_route variant, at the reroute's pinned thread count, and its
# threshold swaps and the bank straps' via clearance are made in the
# repair_vt variant (eco_vt.tcl), as after the first reroute.
TOP_REPAIR_ROUTE        = $(TOP) FLOW_VARIANT=repair_route NUM_CORES=$(TOP_REROUTE_THREADS)
TOP_REPAIR_VT           = $(TOP) FLOW_VARIANT=repair_vt

.PHONY: top-repair-route top-repair-vt
top-repair-route: $(TOP_WORK)/repair_route.done
top-repair-vt: $(TOP_WORK)/repair_vt.done

$(TOP_WORK)/repair_route.digest: FORCE
	$(call digest,$(PROJECT)/flow/txp_top/reroute.tcl $(PROJECT)/flow/common/connect_supplies.tcl,$(TOP_CONFIG),Finishing,threads=$(TOP_REROUTE_THREADS))

$(TOP_WORK)/repair_route.done: $(TOP_WORK)/eco_repair.done $(TOP_WORK)/repair_route.digest
	rm -rf $(call eco_folders,repair_route)
	mkdir -p $(call eco_folders,repair_route)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_REPAIR_ROUTE_RESULTS)/; done
	cp $(TOP_ECO_REPAIR_RESULTS)/6_eco_repair.odb $(TOP_REPAIR_ROUTE_RESULTS)/6_reroute_in.odb
	cp $(TOP_ECO_REPAIR_RESULTS)/6_eco_repair.sdc $(TOP_REPAIR_ROUTE_RESULTS)/6_reroute_in.sdc
	$(TOP_REPAIR_ROUTE) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/reroute.tcl RUN_LOG_NAME_STEM=6_0_reroute
	$(TOP_REPAIR_ROUTE) do-6_report
	touch $@

$(TOP_WORK)/repair_vt.digest: FORCE
	$(call digest,$(addprefix $(PROJECT)/flow/txp_top/,eco_vt.tcl bank_via_clear.tcl) $(PROJECT)/constraints/txp_top.sdc,$(TOP_CONFIG),Finishing)

$(TOP_WORK)/repair_vt.done: $(TOP_WORK)/repair_route.done $(TOP_WORK)/repair_vt.digest
	rm -rf $(call eco_folders,repair_vt)
	mkdir -p $(call eco_folders,repair_vt)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_REPAIR_VT_RESULTS)/; done
	for suffix in odb spef; do cp $(TOP_REPAIR_ROUTE_RESULTS)/6_final.$$suffix $(TOP_REPAIR_VT_RESULTS)/6_eco_vt_in.$$suffix; done
	cp $(TOP_REPAIR_ROUTE_RESULTS)/6_1_fill.sdc $(TOP_REPAIR_VT_RESULTS)/6_eco_vt_in.sdc
	$(TOP_REPAIR_VT) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	$(TOP_REPAIR_VT) do-6_report
	$(TOP_REPAIR_VT) do-gds
	touch $@

# Last repairs on the repair stage's final layout (eco_trim.tcl), judged on
# its extraction with margins for a whole reroute, in a variant of their own
# that ends at a global route; the result is routed again as a whole in the
# trim_route variant (reroute.tcl) and swapped to other thresholds in the
# trim_vt variant (eco_vt.tcl). Every knob is part of its stage's digest: the
# thread count, the aim for late port leaves after the mean (ps), the slew and
# capacitance margin (percent of the limit), the scan inputs' tighter budget
# for the setup repair (ps), the hold margin (ps) and the register clock pin
# slew at SS above which a leaf is cloned (ps); the reroute's iteration limit
# and the threshold stage's hold target.
TOP_ECO_TRIM_THREADS      ?= 8
TOP_ECO_TRIM_LATE_AIM     ?= 15
TOP_ECO_TRIM_SLEW_MARGIN  ?= 15
TOP_ECO_TRIM_SCAN_TIGHTEN ?= 150
TOP_ECO_TRIM_HOLD_MARGIN  ?= 8
TOP_ECO_TRIM_CLOCK_SLEW   ?= 55
TOP_REROUTE_END_ITER      ?= 20
TOP_ECO_VT_HOLD_TARGET    ?= 5.0
TOP_ECO_TRIM_KNOBS         = TOP_ECO_TRIM_LATE_AIM=$(TOP_ECO_TRIM_LATE_AIM) \
                             TOP_ECO_TRIM_SLEW_MARGIN=$(TOP_ECO_TRIM_SLEW_MARGIN) \
                             TOP_ECO_TRIM_SCAN_TIGHTEN=$(TOP_ECO_TRIM_SCAN_TIGHTEN) \
                             TOP_ECO_TRIM_HOLD_MARGIN=$(TOP_ECO_TRIM_HOLD_MARGIN) \
                             TOP_ECO_TRIM_CLOCK_SLEW=$(TOP_ECO_TRIM_CLOCK_SLEW)
TOP_ECO_TRIM               = $(TOP) FLOW_VARIANT=eco_trim NUM_CORES=$(TOP_ECO_TRIM_THREADS)
TOP_TRIM_ROUTE             = $(TOP) FLOW_VARIANT=trim_route NUM_CORES=$(TOP_REROUTE_THREADS) \
                             TOP_REROUTE_END_ITER=$(TOP_REROUTE_END_ITER)
TOP_TRIM_VT                = $(TOP) FLOW_VARIANT=trim_vt TOP_ECO_VT_HOLD_TARGET=$(TOP_ECO_VT_HOLD_TARGET)

.PHONY: top-eco-trim top-trim-route top-trim-vt
top-eco-trim:   $(TOP_WORK)/eco_trim.done
top-trim-route: $(TOP_WORK)/trim_route.done
top-trim-vt:    $(TOP_WORK)/trim_vt.done

$(TOP_WORK)/eco_trim.digest: FORCE
	$(call digest,$(addprefix $(PROJECT)/flow/txp_top/,eco_trim.tcl clock_measure.tcl) \
	  $(PROJECT)/constraints/txp_top.sdc,$(TOP_CONFIG),Finishing,threads=$(TOP_ECO_TRIM_THREADS) $(TOP_ECO_TRIM_KNOBS))

$(TOP_WORK)/eco_trim.done: $(TOP_WORK)/repair_vt.done $(TOP_WORK)/eco_trim.digest
	rm -rf $(call eco_folders,eco_trim)
	mkdir -p $(call eco_folders,eco_trim)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_ECO_TRIM_RESULTS)/; done
	for suffix in odb spef; do cp $(TOP_REPAIR_VT_RESULTS)/6_final.$$suffix $(TOP_ECO_TRIM_RESULTS)/6_eco_trim_in.$$suffix; done
	cp $(TOP_REPAIR_VT_RESULTS)/6_1_fill.sdc $(TOP_ECO_TRIM_RESULTS)/6_eco_trim_in.sdc
	$(TOP_ECO_TRIM) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/eco_trim.tcl RUN_LOG_NAME_STEM=6_0_eco_trim $(TOP_ECO_TRIM_KNOBS)
	touch $@

# The reroute must end with no router marker: one that stops at its iteration
# limit with markers left fails here, with its database kept for a look.
$(TOP_WORK)/trim_route.digest: FORCE
	$(call digest,$(PROJECT)/flow/txp_top/reroute.tcl $(PROJECT)/flow/common/connect_supplies.tcl,$(TOP_CONFIG),Finishing,threads=$(TOP_REROUTE_THREADS) end_iter=$(TOP_REROUTE_END_ITER))

$(TOP_WORK)/trim_route.done: $(TOP_WORK)/eco_trim.done $(TOP_WORK)/trim_route.digest
	rm -rf $(call eco_folders,trim_route)
	mkdir -p $(call eco_folders,trim_route)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_TRIM_ROUTE_RESULTS)/; done
	cp $(TOP_ECO_TRIM_RESULTS)/6_eco_trim.odb $(TOP_TRIM_ROUTE_RESULTS)/6_reroute_in.odb
	cp $(TOP_ECO_TRIM_RESULTS)/6_eco_trim.sdc $(TOP_TRIM_ROUTE_RESULTS)/6_reroute_in.sdc
	$(TOP_TRIM_ROUTE) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/reroute.tcl RUN_LOG_NAME_STEM=6_0_reroute
	awk '/Number of violations =/ { last = $$NF; sub(/\.$$/, "", last) } END { if (last == "") { print "no router count in the log"; exit 1 } \
	  if (last != 0) { print "router ended with " last " markers"; exit 1 } }' $(TOP_WORK)/logs/asap7/txp_top/trim_route/6_0_reroute.log
	$(TOP_TRIM_ROUTE) do-6_report
	touch $@

$(TOP_WORK)/trim_vt.digest: FORCE
	$(call digest,$(addprefix $(PROJECT)/flow/txp_top/,eco_vt.tcl bank_via_clear.tcl) $(PROJECT)/constraints/txp_top.sdc,$(TOP_CONFIG),Finishing,hold_target=$(TOP_ECO_VT_HOLD_TARGET))

$(TOP_WORK)/trim_vt.done: $(TOP_WORK)/trim_route.done $(TOP_WORK)/trim_vt.digest
	rm -rf $(call eco_folders,trim_vt)
	mkdir -p $(call eco_folders,trim_vt)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_TRIM_VT_RESULTS)/; done
	for suffix in odb spef; do cp $(TOP_TRIM_ROUTE_RESULTS)/6_final.$$suffix $(TOP_TRIM_VT_RESULTS)/6_eco_vt_in.$$suffix; done
	cp $(TOP_TRIM_ROUTE_RESULTS)/6_1_fill.sdc $(TOP_TRIM_VT_RESULTS)/6_eco_vt_in.sdc
	$(TOP_TRIM_VT) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	$(TOP_TRIM_VT) do-6_report
	$(TOP_TRIM_VT) do-gds
	touch $@

# ----------------------------------------------------------------------------
# Sign-off ECO
# ----------------------------------------------------------------------------

# Repairs on the trim stage's final layout in the sign-off modes
# (eco_signoff.tcl), judged at the stage's global route; the whole top is
# then routed again from its placement (signoff_route variant, reroute.tcl),
# since a route of only the changed nets stopped on DRT-1231 (run T16), and
# swapped to other thresholds in the same modes (signoff_vt variant,
# eco_vt.tcl). Every knob is part of its stage's digest: the thread count,
# the slew and capacitance margin (percent of the limit), the setup and hold
# margins (ps), the router's last iteration and the threshold stage's hold
# target and constraints.
TOP_ECO_SIGNOFF_THREADS      ?= 10
TOP_ECO_SIGNOFF_SLEW_MARGIN  ?= 20
TOP_ECO_SIGNOFF_SETUP_MARGIN ?= 20
TOP_ECO_SIGNOFF_HOLD_MARGIN  ?= 5
TOP_ECO_SIGNOFF_SDC          := $(addprefix $(PROJECT)/constraints/,txp_top.sdc txp_top_func.sdc)
TOP_ECO_SIGNOFF_KNOBS         = TOP_ECO_SIGNOFF_SLEW_MARGIN=$(TOP_ECO_SIGNOFF_SLEW_MARGIN) \
                                TOP_ECO_SIGNOFF_SETUP_MARGIN=$(TOP_ECO_SIGNOFF_SETUP_MARGIN) \
                                TOP_ECO_SIGNOFF_HOLD_MARGIN=$(TOP_ECO_SIGNOFF_HOLD_MARGIN) \
                                TOP_ECO_SIGNOFF_SDC='$(TOP_ECO_SIGNOFF_SDC)'
TOP_SIGNOFF_VT_KNOBS          = TOP_ECO_VT_HOLD_TARGET=$(TOP_ECO_VT_HOLD_TARGET) \
                                TOP_ECO_VT_SDC='$(TOP_ECO_SIGNOFF_SDC)' SIGNOFF_MODE=func
TOP_ECO_SIGNOFF               = $(TOP) FLOW_VARIANT=eco_signoff NUM_CORES=$(TOP_ECO_SIGNOFF_THREADS)
TOP_SIGNOFF_ROUTE             = $(TOP) FLOW_VARIANT=signoff_route NUM_CORES=$(TOP_REROUTE_THREADS) \
                                TOP_REROUTE_END_ITER=$(TOP_REROUTE_END_ITER)
TOP_SIGNOFF_VT                = $(TOP) FLOW_VARIANT=signoff_vt $(TOP_SIGNOFF_VT_KNOBS)

.PHONY: top-eco-signoff top-signoff-route top-signoff-vt
top-eco-signoff:   $(TOP_WORK)/eco_signoff.done
top-signoff-route: $(TOP_WORK)/signoff_route.done
top-signoff-vt:    $(TOP_WORK)/signoff_vt.done

$(TOP_WORK)/eco_signoff.digest: FORCE
	$(call digest,$(addprefix $(PROJECT)/flow/txp_top/,eco_signoff.tcl clock_measure.tcl) \
	  $(TOP_ECO_SIGNOFF_SDC) $(PROJECT)/flow/common/asap7.mk,$(TOP_CONFIG),Floorplan Routing Finishing, \
	  threads=$(TOP_ECO_SIGNOFF_THREADS) $(TOP_ECO_SIGNOFF_KNOBS) dont_use=$(ASAP7_DONT_USE))

$(TOP_WORK)/eco_signoff.done: $(TOP_WORK)/trim_vt.done $(TOP_WORK)/eco_signoff.digest
	rm -rf $(call eco_folders,eco_signoff)
	mkdir -p $(call eco_folders,eco_signoff)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_ECO_SIGNOFF_RESULTS)/; done
	for suffix in odb spef; do cp $(TOP_TRIM_VT_RESULTS)/6_final.$$suffix $(TOP_ECO_SIGNOFF_RESULTS)/6_eco_signoff_in.$$suffix; done
	cp $(TOP_TRIM_VT_RESULTS)/6_1_fill.sdc $(TOP_ECO_SIGNOFF_RESULTS)/6_eco_signoff_in.sdc
	$(TOP_ECO_SIGNOFF) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/eco_signoff.tcl RUN_LOG_NAME_STEM=6_0_eco_signoff \
	  $(TOP_ECO_SIGNOFF_KNOBS)
	awk -f $(PROJECT)/flow/txp_top/eco_result.awk $(TOP_WORK)/logs/asap7/txp_top/eco_signoff/6_0_eco_signoff.log
	touch $@

# The reroute must end with no router marker: one that stops at its iteration
# limit with markers left fails here, with its database kept for a look.
$(TOP_WORK)/signoff_route.digest: FORCE
	$(call digest,$(PROJECT)/flow/txp_top/reroute.tcl $(PROJECT)/flow/common/connect_supplies.tcl,$(TOP_CONFIG),Floorplan Routing Finishing, \
	  threads=$(TOP_REROUTE_THREADS) end_iter=$(TOP_REROUTE_END_ITER))

$(TOP_WORK)/signoff_route.done: $(TOP_WORK)/eco_signoff.done $(TOP_WORK)/signoff_route.digest
	rm -rf $(call eco_folders,signoff_route)
	mkdir -p $(call eco_folders,signoff_route)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_SIGNOFF_ROUTE_RESULTS)/; done
	cp $(TOP_ECO_SIGNOFF_RESULTS)/6_eco_signoff.odb $(TOP_SIGNOFF_ROUTE_RESULTS)/6_reroute_in.odb
	cp $(TOP_ECO_SIGNOFF_RESULTS)/6_eco_signoff.sdc $(TOP_SIGNOFF_ROUTE_RESULTS)/6_reroute_in.sdc
	$(TOP_SIGNOFF_ROUTE) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/reroute.tcl RUN_LOG_NAME_STEM=6_0_reroute
	awk '/Number of violations =/ { last = $$NF; sub(/\.$$/, "", last) } END { if (last == "") { print "no router count in the log"; exit 1 } \
	  if (last != 0) { print "router ended with " last " markers"; exit 1 } }' $(TOP_WORK)/logs/asap7/txp_top/signoff_route/6_0_reroute.log
	$(TOP_SIGNOFF_ROUTE) do-6_report
	touch $@

$(TOP_WORK)/signoff_vt.digest: FORCE
	$(call digest,$(addprefix $(PROJECT)/flow/txp_top/,eco_vt.tcl bank_via_clear.tcl) $(TOP_ECO_SIGNOFF_SDC),$(TOP_CONFIG),Finishing, \
	  $(TOP_SIGNOFF_VT_KNOBS))

$(TOP_WORK)/signoff_vt.done: $(TOP_WORK)/signoff_route.done $(TOP_WORK)/signoff_vt.digest
	rm -rf $(call eco_folders,signoff_vt)
	mkdir -p $(call eco_folders,signoff_vt)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_SIGNOFF_VT_RESULTS)/; done
	for suffix in odb spef; do cp $(TOP_SIGNOFF_ROUTE_RESULTS)/6_final.$$suffix $(TOP_SIGNOFF_VT_RESULTS)/6_eco_vt_in.$$suffix; done
	cp $(TOP_SIGNOFF_ROUTE_RESULTS)/6_1_fill.sdc $(TOP_SIGNOFF_VT_RESULTS)/6_eco_vt_in.sdc
	$(TOP_SIGNOFF_VT) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	$(TOP_SIGNOFF_VT) do-6_report
	$(TOP_SIGNOFF_VT) do-gds
	touch $@

# Bad inputs of the session check, each with the reason that it must give.
ECO_RESULT       = awk -f $(PROJECT)/flow/txp_top/eco_result.awk
ECO_RESULT_CASES = $(PROJECT)/tests/cases/eco_result
ECO_RESULT_BAD   = $(TOP_WORK)/eco_result_bad

.PHONY: eco-result-bad
eco-result-bad:
	rm -rf $(ECO_RESULT_BAD) && mkdir -p $(ECO_RESULT_BAD)
	$(ECO_RESULT) $(ECO_RESULT_CASES)_clean.txt
	! $(ECO_RESULT) $(ECO_RESULT_CASES)_slew.txt >$(ECO_RESULT_BAD)/slew.txt
	grep '^ECO ended with setup 21.3 ps, hold 5.5 ps, 1 slew pins$$' $(ECO_RESULT_BAD)/slew.txt
	! $(ECO_RESULT) $(ECO_RESULT_CASES)_setup.txt >$(ECO_RESULT_BAD)/setup.txt
	grep '^ECO ended with setup -0.4 ps' $(ECO_RESULT_BAD)/setup.txt
	! $(ECO_RESULT) $(ECO_RESULT_CASES)_hold.txt >$(ECO_RESULT_BAD)/hold.txt
	grep 'hold -1.2 ps, 0 slew pins$$' $(ECO_RESULT_BAD)/hold.txt
	! $(ECO_RESULT) $(ECO_RESULT_CASES)_unlegalized.txt >$(ECO_RESULT_BAD)/unlegalized.txt
	grep '^no legalized figures in the log$$' $(ECO_RESULT_BAD)/unlegalized.txt
	! $(ECO_RESULT) $(ECO_RESULT_CASES)_garbled.txt >$(ECO_RESULT_BAD)/garbled.txt
	grep '^unparsed: ' $(ECO_RESULT_BAD)/garbled.txt
	! $(ECO_RESULT) /dev/null >$(ECO_RESULT_BAD)/empty.txt
	grep '^no legalized figures in the log$$' $(ECO_RESULT_BAD)/empty.txt
	@echo "eco-result-bad: every bad input failed"

# ----------------------------------------------------------------------------
# Sign-off ECO, second round
# ----------------------------------------------------------------------------

# The same three stages on the first round's final layout (run T17), whose
# sign-off left one slice input over the slew limit at every corner. Its net
# runs from a hold buffer below slice 2 to fill_data[282] of slices 2 and 3
# (6.7 kOhm and 38 fF in T17's extraction). The first round left that net
# alone, since T15's extraction put it within the 20 percent margin, and the
# whole reroute drew it longer. This round repairs every pin within 30
# percent of its slew or capacitance limit on T17's extraction. The setup and
# hold margins stay at the first round's, which the reroute turned into
# +7.6 ps and +4.1 ps at sign-off. The stages share the first round's
# scripts, and only their inputs and the slew and capacitance margin differ.
# Each ECO session must end with no slew pin and no negative slack
# (eco_result.awk). In run T18 the reroute took the rst_n paths to -21.9 ps
# at sign-off and left one new slice input over the slew limit at SS, so
# TOP_FINAL_RESULTS stays on the first round.
TOP_ECO_FINAL_SLEW_MARGIN    ?= 30
TOP_ECO_FINAL_KNOBS           = TOP_ECO_SIGNOFF_SLEW_MARGIN=$(TOP_ECO_FINAL_SLEW_MARGIN) \
                                TOP_ECO_SIGNOFF_SETUP_MARGIN=$(TOP_ECO_SIGNOFF_SETUP_MARGIN) \
                                TOP_ECO_SIGNOFF_HOLD_MARGIN=$(TOP_ECO_SIGNOFF_HOLD_MARGIN) \
                                TOP_ECO_SIGNOFF_SDC='$(TOP_ECO_SIGNOFF_SDC)'
TOP_ECO_FINAL                 = $(TOP) FLOW_VARIANT=eco_final NUM_CORES=$(TOP_ECO_SIGNOFF_THREADS)
TOP_FINAL_ROUTE               = $(TOP) FLOW_VARIANT=final_route NUM_CORES=$(TOP_REROUTE_THREADS) \
                                TOP_REROUTE_END_ITER=$(TOP_REROUTE_END_ITER)
TOP_FINAL_VT                  = $(TOP) FLOW_VARIANT=final_vt $(TOP_SIGNOFF_VT_KNOBS)

.PHONY: top-eco-final top-final-route top-final-vt
top-eco-final:   $(TOP_WORK)/eco_final.done
top-final-route: $(TOP_WORK)/final_route.done
top-final-vt:    $(TOP_WORK)/final_vt.done

$(TOP_WORK)/eco_final.digest: FORCE
	$(call digest,$(addprefix $(PROJECT)/flow/txp_top/,eco_signoff.tcl clock_measure.tcl) \
	  $(TOP_ECO_SIGNOFF_SDC) $(PROJECT)/flow/common/asap7.mk,$(TOP_CONFIG),Floorplan Routing Finishing, \
	  threads=$(TOP_ECO_SIGNOFF_THREADS) $(TOP_ECO_FINAL_KNOBS) dont_use=$(ASAP7_DONT_USE))

$(TOP_WORK)/eco_final.done: $(TOP_WORK)/signoff_vt.done $(TOP_WORK)/eco_final.digest
	rm -rf $(call eco_folders,eco_final)
	mkdir -p $(call eco_folders,eco_final)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_ECO_FINAL_RESULTS)/; done
	for suffix in odb spef; do cp $(TOP_SIGNOFF_VT_RESULTS)/6_final.$$suffix $(TOP_ECO_FINAL_RESULTS)/6_eco_signoff_in.$$suffix; done
	cp $(TOP_SIGNOFF_VT_RESULTS)/6_1_fill.sdc $(TOP_ECO_FINAL_RESULTS)/6_eco_signoff_in.sdc
	$(TOP_ECO_FINAL) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/eco_signoff.tcl RUN_LOG_NAME_STEM=6_0_eco_signoff \
	  $(TOP_ECO_FINAL_KNOBS)
	awk -f $(PROJECT)/flow/txp_top/eco_result.awk $(TOP_WORK)/logs/asap7/txp_top/eco_final/6_0_eco_signoff.log
	touch $@

$(TOP_WORK)/final_route.digest: FORCE
	$(call digest,$(PROJECT)/flow/txp_top/reroute.tcl $(PROJECT)/flow/common/connect_supplies.tcl,$(TOP_CONFIG),Floorplan Routing Finishing, \
	  threads=$(TOP_REROUTE_THREADS) end_iter=$(TOP_REROUTE_END_ITER))

$(TOP_WORK)/final_route.done: $(TOP_WORK)/eco_final.done $(TOP_WORK)/final_route.digest
	rm -rf $(call eco_folders,final_route)
	mkdir -p $(call eco_folders,final_route)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_FINAL_ROUTE_RESULTS)/; done
	cp $(TOP_ECO_FINAL_RESULTS)/6_eco_signoff.odb $(TOP_FINAL_ROUTE_RESULTS)/6_reroute_in.odb
	cp $(TOP_ECO_FINAL_RESULTS)/6_eco_signoff.sdc $(TOP_FINAL_ROUTE_RESULTS)/6_reroute_in.sdc
	$(TOP_FINAL_ROUTE) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/reroute.tcl RUN_LOG_NAME_STEM=6_0_reroute
	awk '/Number of violations =/ { last = $$NF; sub(/\.$$/, "", last) } END { if (last == "") { print "no router count in the log"; exit 1 } \
	  if (last != 0) { print "router ended with " last " markers"; exit 1 } }' $(TOP_WORK)/logs/asap7/txp_top/final_route/6_0_reroute.log
	$(TOP_FINAL_ROUTE) do-6_report
	touch $@

$(TOP_WORK)/final_vt.digest: FORCE
	$(call digest,$(addprefix $(PROJECT)/flow/txp_top/,eco_vt.tcl bank_via_clear.tcl) $(TOP_ECO_SIGNOFF_SDC),$(TOP_CONFIG),Finishing, \
	  $(TOP_SIGNOFF_VT_KNOBS))

$(TOP_WORK)/final_vt.done: $(TOP_WORK)/final_route.done $(TOP_WORK)/final_vt.digest
	rm -rf $(call eco_folders,final_vt)
	mkdir -p $(call eco_folders,final_vt)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_FINAL_VT_RESULTS)/; done
	for suffix in odb spef; do cp $(TOP_FINAL_ROUTE_RESULTS)/6_final.$$suffix $(TOP_FINAL_VT_RESULTS)/6_eco_vt_in.$$suffix; done
	cp $(TOP_FINAL_ROUTE_RESULTS)/6_1_fill.sdc $(TOP_FINAL_VT_RESULTS)/6_eco_vt_in.sdc
	$(TOP_FINAL_VT) run RUN_SCRIPT=$(PROJECT)/flow/txp_top/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	$(TOP_FINAL_VT) do-6_report
	$(TOP_FINAL_VT) do-gds
	touch $@

# ============================================================================
# Report and picture
# ============================================================================

TOP_REPORT_DB          ?= $(TOP_WORK)/placed.odb
TOP_LEFS                = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                          $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                          $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                          $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
                          $(ABSTRACT_WORK)/txp_slice.lef

# The picture is drawn even when a check fails; the report's status is kept.
top-report:
	set -o pipefail; status=0; \
	REPORT_DB=$(TOP_REPORT_DB) REPORT_DIR=$(TOP_WORK) \
	REPORT_LIBS="$(call abstract_libs,SS) $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ABSTRACT_WORK)/txp_slice_slow.lib" \
	REPORT_SDC=$(PROJECT)/constraints/txp_top.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(TOP_OPENROAD) $(PROJECT)/flow/txp_top/report.tcl 2>&1 | tee $(TOP_WORK)/report.txt || status=1; \
	klayout -zz -r $(PROJECT)/flow/txp_top/picture.py -rd def=$(TOP_WORK)/report.def \
	  -rd lefs="$(TOP_LEFS)" -rd layers="OUTLINE M9" -rd out=$(TOP_WORK)/txp_top_placed.png || status=1; \
	exit $$status

# Worst setup and hold of the scan_en paths in shift at SS and FF, on a top
# database of any stage (SCAN_PATHS_DB) with the slice views, or on the slice
# (SCAN_PATHS_LEVEL=slice). One corner a session.
SCAN_PATHS_LEVEL       ?= top
SCAN_PATHS_DB          ?= $(TOP_WORK)/results/asap7/txp_top/base/4_cts.odb
scan_paths_libs         = $(call abstract_libs,$(1)) \
                          $(if $(filter top,$(SCAN_PATHS_LEVEL)),$(ASAP7_LIB_DIR)/fakeram7_64x256.lib \
                          $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ABSTRACT_WORK)/txp_slice_$(2).lib)

.PHONY: scan-enable-paths
scan-enable-paths:
	@mkdir -p $(BUILD)/scan_enable_paths
	for corner in SS:slow FF:fast; do \
	  PATHS_CORNER=$${corner%%:*} PATHS_DB=$(SCAN_PATHS_DB) PATHS_SDC=$(PROJECT)/constraints/txp_$(SCAN_PATHS_LEVEL).sdc \
	  PATHS_LIBS="$(call scan_paths_libs,$${corner%%:*},$${corner##*:})" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(TOP_OPENROAD) $(PROJECT)/scripts/scan_enable_paths.tcl \
	    >$(BUILD)/scan_enable_paths/$(SCAN_PATHS_LEVEL)_$${corner%%:*}.txt 2>&1 || exit 1; \
	  grep -m3 -E '^scan_en paths|^endpoints reached|slack' $(BUILD)/scan_enable_paths/$(SCAN_PATHS_LEVEL)_$${corner%%:*}.txt; \
	done

# The routed picture in runs/ (outline, macros and M9), from the final DEF.
top-picture:
	klayout -zz -r $(PROJECT)/flow/txp_top/picture.py -rd def=$(TOP_FINAL_RESULTS)/6_final.def \
	  -rd lefs="$(TOP_LEFS)" -rd layers="OUTLINE M9" -rd out=$(PROJECT)/runs/txp_top_routed.png
