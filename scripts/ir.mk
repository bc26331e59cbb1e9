# ============================================================================
# ir.mk  Drop of both levels added, and drop maps
# ============================================================================

# Included by the project Makefile after top.mk, which provides PROJECT,
# BUILD, FLOW_HOME and the slice abstract's folder (ABSTRACT_WORK).

IR_PYTHON              ?= python3
IR_SLICE_DIR           ?= $(BUILD)/signoff/txp_slice/ir
IR_TOP_DIR             ?= $(BUILD)/signoff/txp_top/ir
IR_SUM_LIMIT           ?= 2.4
IR_SLICE_INSTANCES     ?= u_slice[0-3]
IR_SUM                  = $(IR_PYTHON) $(PROJECT)/scripts/ir_sum.py --instances '$(IR_SLICE_INSTANCES)' --count 4

.PHONY: ir-sum ir-sum-bad ir-maps

# The specification's 3% at 1.25 times peak power is 2.4% at the peak power
# that sign-off solves, shared by both levels.
ir-sum:
	$(IR_SUM) --slice $(IR_SLICE_DIR) --top $(IR_TOP_DIR) --limit $(IR_SUM_LIMIT)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case must fail for its own reason: the slice's run given as the top (no
# slice pin), a top folder that does not exist, a top csv with one damaged
# line, and a limit below the slice's own drop. The last case needs the top's
# run, so it fails for a missing file until that run exists.
IR_BAD                 := $(BUILD)/ir_sum_bad
IR_BAD_LIMIT           ?= 0.3

ir-sum-bad:
	rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)/damaged
	! $(IR_SUM) --slice $(IR_SLICE_DIR) --top $(IR_SLICE_DIR) >$(IR_BAD)/no_pin.txt
	grep '^IR SUM FAIL VDD_SW: no slice pin' $(IR_BAD)/no_pin.txt
	! $(IR_SUM) --slice $(IR_SLICE_DIR) --top $(IR_BAD)/absent >$(IR_BAD)/missing.txt
	grep '^IR SUM FAIL missing file $(IR_BAD)/absent/VDD_SW.log' $(IR_BAD)/missing.txt
	cp $(IR_SLICE_DIR)/VDD_SW.log $(IR_SLICE_DIR)/VSS.log $(IR_BAD)/damaged/
	cp $(IR_SLICE_DIR)/VSS.voltage.csv $(IR_BAD)/damaged/
	sed '3s/,[^,]*$$/,0.69x/' $(IR_SLICE_DIR)/VDD_SW.voltage.csv >$(IR_BAD)/damaged/VDD_SW.voltage.csv
	! $(IR_SUM) --slice $(IR_SLICE_DIR) --top $(IR_BAD)/damaged >$(IR_BAD)/damaged.txt
	grep '^IR SUM FAIL .*VDD_SW.voltage.csv:3: unparsed line' $(IR_BAD)/damaged.txt
	! $(IR_SUM) --slice $(IR_SLICE_DIR) --top $(IR_TOP_DIR) --limit $(IR_BAD_LIMIT) >$(IR_BAD)/limit.txt
	grep '^IR SUM FAIL VDD_SW .* above the limit' $(IR_BAD)/limit.txt
	@echo "ir-sum-bad: every bad input failed"

# ============================================================================
# Drop maps
# ============================================================================

# The maps are small PNGs kept in runs/. The top's are drawn once its
# sign-off run has written its voltages. Each map takes the die and macros
# from the DEF that its sign-off run exported, which is the layout solved.
IR_MAP                  = $(IR_PYTHON) $(PROJECT)/scripts/ir_map.py
IR_SLICE_DEF           ?= $(IR_SLICE_DIR)/../layout/final.def
IR_TOP_DEF             ?= $(IR_TOP_DIR)/../layout/final.def
IR_PLATFORM_LEF        ?= $(FLOW_HOME)/platforms/asap7/lef
IR_SLICE_LEFS          ?= $(IR_PLATFORM_LEF)/fakeregfile_128x64.lef
IR_TOP_LEFS            ?= $(IR_PLATFORM_LEF)/fakeregfile_64x64.lef $(IR_PLATFORM_LEF)/fakeram7_64x256.lef \
                          $(ABSTRACT_WORK)/txp_slice.lef

ir-maps:
	$(IR_MAP) --ir $(IR_SLICE_DIR) --net VDD_SW --def $(IR_SLICE_DEF) --lef $(IR_SLICE_LEFS) \
	  --title "txp_slice VDD_SW" --out $(PROJECT)/runs/ir_slice_vdd_sw.png
	@if test -f $(IR_TOP_DIR)/VDD.voltage.csv -o -f $(IR_TOP_DIR)/VDD_SW.voltage.csv; then \
	  set -e; for net in VDD VDD_SW; do \
	    lower=$$(echo $$net | tr A-Z a-z); \
	    $(IR_MAP) --ir $(IR_TOP_DIR) --net $$net --def $(IR_TOP_DEF) --lef $(IR_TOP_LEFS) \
	      --title "txp_top $$net" --out $(PROJECT)/runs/ir_top_$$lower.png; \
	  done; \
	else \
	  echo "ir-maps: no voltages in $(IR_TOP_DIR), so the top's maps are not drawn"; \
	fi

# ============================================================================
# Bump feed points
# ============================================================================

# The top's sources lines must be exactly what scripts/bump_sources.py prints
# for the mesh of flow/txp_top/pdn_eco.tcl. A missing file or missing lines
# fail too, since awk or diff then stops the recipe.
BUMP_SOURCES_TOML      ?= $(PROJECT)/signoff/txp_top.toml
BUMP_SOURCES_DIR       ?= $(BUILD)/bump_sources

.PHONY: bump-sources-check

bump-sources-check:
	mkdir -p $(BUMP_SOURCES_DIR)
	$(IR_PYTHON) $(PROJECT)/scripts/bump_sources.py >$(BUMP_SOURCES_DIR)/generated.toml
	awk '/^sources\./ {on = 1} on {print} /^\]/ {on = 0}' $(BUMP_SOURCES_TOML) >$(BUMP_SOURCES_DIR)/configured.toml
	@if ! diff $(BUMP_SOURCES_DIR)/generated.toml $(BUMP_SOURCES_DIR)/configured.toml >$(BUMP_SOURCES_DIR)/diff.txt; then \
	  head -n 8 $(BUMP_SOURCES_DIR)/diff.txt | cut -c1-160; \
	  echo "bump-sources-check: FAIL $(BUMP_SOURCES_TOML) differs from scripts/bump_sources.py"; \
	  exit 1; \
	fi
	@echo "bump-sources-check: PASS $(BUMP_SOURCES_TOML)"
