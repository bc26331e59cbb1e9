# ============================================================================
# handoff.mk  Hand-off views of the slice and the top
# ============================================================================

# Included by the project Makefile after top.mk, which provides the slice
# abstract (ABSTRACT_WORK, abstract_libs) and the results of both levels.

HANDOFF                := $(BUILD)/handoff
HANDOFF_WORK           := $(HANDOFF)/work
HANDOFF_CORNERS        := slow typical fast

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top

# ----------------------------------------------------------------------------
# Collection and check
# ----------------------------------------------------------------------------

# Copies each SOURCE=NAME pair of $(2) into the level's folder $(1), then lists
# every view with its size. A view that is missing or empty fails the level.
define handoff_collect
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	@for pair in $(2); do \
	  source=$${pair%%=*}; \
	  if test -s $$source; then cp $$source $(HANDOFF)/$(1)/$${pair#*=}; else echo "$(1): no $$source"; fi; \
	done
	@cd $(HANDOFF)/$(1) && status=0 && \
	printf '%-24s %14s\n' 'View of $(1)' Bytes && \
	for pair in $(2); do \
	  view=$${pair#*=}; \
	  if test -s $$view; then printf '%-24s %14s\n' $$view $$(stat -c %s $$view); \
	  else printf '%-24s %14s\n' $$view missing; status=1; fi; \
	done; \
	if test $$status = 0; then echo "HANDOFF PASS $(1)"; else echo "HANDOFF FAIL $(1)"; fi; \
	exit $$status
endef

# ============================================================================
# Slice
# ============================================================================

# The slice's LEF and Liberty are the abstract that the top is built with.
HANDOFF_SLICE_VIEWS     = $(SLICE_ECO_RESULTS)/6_final.gds=txp_slice.gds \
                          $(ABSTRACT_WORK)/txp_slice.lef=txp_slice.lef \
                          $(foreach corner,$(HANDOFF_CORNERS),$(ABSTRACT_WORK)/txp_slice_$(corner).lib=txp_slice_$(corner).lib) \
                          $(SLICE_ECO_RESULTS)/6_final.v=txp_slice.v \
                          $(SLICE_ECO_RESULTS)/6_final.spef=txp_slice.spef \
                          $(PROJECT)/constraints/txp_slice.sdc=txp_slice.sdc

handoff-slice: slice-abstract slice-eco
	$(call handoff_collect,txp_slice,$(HANDOFF_SLICE_VIEWS))

# ============================================================================
# Top
# ============================================================================

HANDOFF_TOP_DB         := $(TOP_FINAL_RESULTS)/6_final.odb
HANDOFF_TOP_SPEF       := $(TOP_FINAL_RESULTS)/6_final.spef
HANDOFF_TOP_MODEL      := $(HANDOFF_WORK)/txp_top
HANDOFF_MEMORY_LIBS     = $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

# The top's macros are read from the slice's view of the same corner, and the
# SRAMs from their only view.
handoff_top_view        = @HANDOFF_DESIGN=txp_top HANDOFF_CORNER=$(1) HANDOFF_DIR=$(HANDOFF_TOP_MODEL) \
                          HANDOFF_LIBS="$(filter-out %/fakeregfile_128x64.lib,$(call abstract_libs,$(2))) \
                                        $(HANDOFF_MEMORY_LIBS) $(ABSTRACT_WORK)/txp_slice_$(1).lib" \
                          HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) \
                          HANDOFF_SDC=$(HANDOFF_TOP_MODEL)/txp_top.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
                          openroad -exit -no_init -threads $(NUM_CORES) $(PROJECT)/scripts/handoff_views.tcl \
                          >$(HANDOFF_TOP_MODEL)/views_$(1).log 2>&1 \
                          || { tail -20 $(HANDOFF_TOP_MODEL)/views_$(1).log; exit 1; }; tail -1 $(HANDOFF_TOP_MODEL)/views_$(1).log

# The model is written in func from txp_top.sdc alone, so that it keeps the
# scan inputs' setup arcs for shift, where the functional exception does not hold.
HANDOFF_TOP_SDC        := $(PROJECT)/constraints/txp_top.sdc

# A missing database or SPEF leaves the rule to run, so that it fails there.
$(HANDOFF_TOP_MODEL)/views.done: $(wildcard $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF)) $(ABSTRACT_WORK)/abstract.done \
                                 $(HANDOFF_TOP_SDC) $(PROJECT)/scripts/handoff_views.tcl
	@for input in $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF); do \
	  test -s $$input || { echo "HANDOFF FAIL txp_top: no $$input"; exit 1; }; \
	done
	@rm -rf $(@D) && mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $(HANDOFF_TOP_SDC) >$(@D)/txp_top.sdc
	$(call handoff_top_view,slow,SS)
	$(call handoff_top_view,typical,TT)
	$(call handoff_top_view,fast,FF)
	touch $@

HANDOFF_TOP_VIEWS       = $(TOP_FINAL_RESULTS)/6_final.gds=txp_top.gds \
                          $(HANDOFF_TOP_MODEL)/txp_top.lef=txp_top.lef \
                          $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_MODEL)/txp_top_$(corner).lib=txp_top_$(corner).lib) \
                          $(TOP_FINAL_RESULTS)/6_final.v=txp_top.v \
                          $(HANDOFF_TOP_SPEF)=txp_top.spef \
                          $(PROJECT)/constraints/txp_top.sdc=txp_top.sdc \
                          $(PROJECT)/constraints/txp_top_func.sdc=txp_top_func.sdc \
                          $(PROJECT)/upf/txp_top.upf=txp_top.upf

handoff-top: slice-abstract $(HANDOFF_TOP_MODEL)/views.done
	$(call handoff_collect,txp_top,$(HANDOFF_TOP_VIEWS))
