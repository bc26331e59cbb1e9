# ============================================================================
# clamp.mk  Isolation clamp nets of the top netlist
# ============================================================================

CLAMP_WORK             := $(BUILD)/clamp
CLAMP_PYTHON           ?= python3
CLAMP_NETLIST          ?= $(TOP_FINAL_RESULTS)/6_final.v
CLAMP_SLICE_NETLIST    ?= $(SLICE_ECO_RESULTS)/6_final.v
CLAMP_UPF              ?= $(PROJECT)/upf/txp_top.upf
CLAMP_RTL              ?= $(PROJECT)/rtl/txp_top.sv
CLAMP_NETS              = $(CLAMP_PYTHON) $(PROJECT)/scripts/clamp_nets.py --upf $(CLAMP_UPF) --rtl $(CLAMP_RTL)

.PHONY: clamp-check clamp-check-bad

# The slice's output ports are counted from the port declaration of its
# final netlist, the one handed off with the top.
clamp-check:
	@mkdir -p $(CLAMP_WORK)
	@$(CLAMP_NETS) --slice $(CLAMP_SLICE_NETLIST) $(CLAMP_NETLIST) >$(CLAMP_WORK)/final.txt; \
	  status=$$?; cat $(CLAMP_WORK)/final.txt; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The cases hold one reduced slice of 12 output bits. The good case must pass
# first, then each damaged case must fail for its own reason. The two exempt
# cases must pass and name the scan outputs, once from the UPF and once from
# the RTL.
CLAMP_CASES            := $(PROJECT)/tests/cases
CLAMP_BAD              := $(CLAMP_WORK)/bad
CLAMP_CASE              = $(CLAMP_NETS) --slice $(CLAMP_CASES)/clamp_slice.v

clamp-check-bad:
	rm -rf $(CLAMP_BAD) && mkdir -p $(CLAMP_BAD)
	$(CLAMP_CASE) $(CLAMP_CASES)/clamp_good.v >$(CLAMP_BAD)/good.txt
	grep '^CLAMP PASS: 12 clamps for 1 x 12 slice output bits less 0 unclamped' $(CLAMP_BAD)/good.txt
	! $(CLAMP_CASE) $(CLAMP_CASES)/clamp_buffer.v >$(CLAMP_BAD)/buffer.txt
	grep '^CLAMP FAIL: u_iso_clamp0.g_bit\[5\].u_and A net net1 (rebuffer1/Y, .*) has no slice output' $(CLAMP_BAD)/buffer.txt
	! $(CLAMP_CASE) $(CLAMP_CASES)/clamp_load.v >$(CLAMP_BAD)/load.txt
	grep '^CLAMP FAIL: u_iso_clamp0.g_bit\[7\].u_and A net raw_drain_mask\[1\] (.*load1/A.*) has 3 connections' $(CLAMP_BAD)/load.txt
	! $(CLAMP_CASE) $(CLAMP_CASES)/clamp_open.v >$(CLAMP_BAD)/open.txt
	grep '^CLAMP FAIL: u_slice0/scan_out\[1\] reaches no clamp' $(CLAMP_BAD)/open.txt
	grep '^CLAMP FAIL: 11 clamps for 12 clamped slice output bits' $(CLAMP_BAD)/open.txt
	! $(CLAMP_CASE) $(CLAMP_CASES)/clamp_swapped.v >$(CLAMP_BAD)/swapped.txt
	grep '^CLAMP FAIL: u_iso_clamp0.g_bit\[8\].u_and .* comes from u_slice0/drain_tag\[1\], where .* gives u_slice0/drain_tag\[0\]' \
	  $(CLAMP_BAD)/swapped.txt
	! $(CLAMP_CASE) $(CLAMP_CASES)/clamp_garbled.v >$(CLAMP_BAD)/garbled.txt
	grep '^CLAMP FAIL: .*clamp_garbled.v:82: unparsed statement' $(CLAMP_BAD)/garbled.txt
	! $(CLAMP_CASE) $(CLAMP_CASES)/clamp_none.v >$(CLAMP_BAD)/none.txt
	grep '^CLAMP FAIL: no clamp instance' $(CLAMP_BAD)/none.txt
	! $(CLAMP_CASE) $(CLAMP_BAD)/absent.v >$(CLAMP_BAD)/missing.txt
	grep '^CLAMP FAIL: missing file $(CLAMP_BAD)/absent.v' $(CLAMP_BAD)/missing.txt
	! $(CLAMP_NETS) --slice $(CLAMP_BAD)/absent_slice.v $(CLAMP_CASES)/clamp_good.v >$(CLAMP_BAD)/missing_slice.txt
	grep '^CLAMP FAIL: missing file $(CLAMP_BAD)/absent_slice.v' $(CLAMP_BAD)/missing_slice.txt
	$(CLAMP_CASE) --upf $(CLAMP_CASES)/clamp_exempt.upf $(CLAMP_CASES)/clamp_exempt.v >$(CLAMP_BAD)/exempt_upf.txt
	grep '^CLAMP NOTE: u_slice0/scan_out\[0\] is left unclamped, .*clamp_exempt.upf:14: excluded' $(CLAMP_BAD)/exempt_upf.txt
	grep '^CLAMP PASS: 10 clamps .* less 2 unclamped' $(CLAMP_BAD)/exempt_upf.txt
	$(CLAMP_CASE) --rtl $(CLAMP_CASES)/clamp_exempt_rtl.sv $(CLAMP_CASES)/clamp_exempt.v >$(CLAMP_BAD)/exempt_rtl.txt
	grep '^CLAMP NOTE: u_slice0/scan_out\[0\] is left unclamped, .*clamp_exempt_rtl.sv: u_slice0.scan_out' $(CLAMP_BAD)/exempt_rtl.txt
	grep '^CLAMP PASS: 10 clamps .* less 2 unclamped' $(CLAMP_BAD)/exempt_rtl.txt
	! $(CLAMP_CASE) $(CLAMP_CASES)/clamp_exempt.v >$(CLAMP_BAD)/exempt_none.txt
	grep '^CLAMP FAIL: u_slice0/scan_out\[0\] reaches no clamp' $(CLAMP_BAD)/exempt_none.txt
	@echo "clamp-check-bad: every bad input failed"
