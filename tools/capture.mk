# Scan capture checks

ENGINE_SYNTH ?= $(ENGINE_DIR)/synth/ldpc_engine.v
OUTRIGGER_SYNTH ?= $(OUTRIGGER_DIR)/synth/outrigger.v
SCAN_CAPTURE = python3 scripts/scan_capture.py --simulator '$(CHECK_SIMULATOR)'
ENGINE_CAPTURE = $(SCAN_CAPTURE) --top ldpc_engine --chains $(ENGINE_CHAINS) --synth $(ENGINE_SYNTH) $(ENGINE_MODELS)
SCAN_CAPTURE_BAD = tests/cases/scan_capture_bad

# The TAP's reset synchronizer stands outside scan
CAPTURE_UNSCANNED_TOP = --unscanned u_jtag_tap.u_trst_sync.stage1 --unscanned u_jtag_tap.u_trst_sync.stage2

# Report the clamp controls that scan_mode overrides, so that the record shows captures with isolation requested
CAPTURE_WATCH_TOP = --watch 'u_power_seq[.](engine_iso|scan_iso|iso_en)'

.PHONY: scan-capture-engine scan-capture-top scan-capture-bad-cases

scan-capture-engine:
	$(ENGINE_CAPTURE) --netlist $(ENGINE_NETLIST) --work $(CHECKS_DIR)/capture_engine

scan-capture-top:
	$(SCAN_CAPTURE) --netlist $(OUTRIGGER_NETLIST) --netlist $(ENGINE_NETLIST) --top outrigger \
		--chains $(OUTRIGGER_CHAINS) --partition-chains $(ENGINE_CHAINS) $(PARTITIONS) \
		--synth $(OUTRIGGER_SYNTH) --synth $(ENGINE_SYNTH) $(OUTRIGGER_MODELS) $(CAPTURE_WATCH_TOP) $(CAPTURE_UNSCANNED_TOP) \
		$(if $(OUTRIGGER_SPARES_USED),--rename $(OUTRIGGER_SPARES_USED)) --work $(CHECKS_DIR)/capture_top

# Case made from the partition's netlist and chain list, with the data input of one flop moved to the
# data net of the next flop in its chain
scan-capture-bad-cases: BAD_DIR = $(CHECKS_DIR)/bad/capture
scan-capture-bad-cases:
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	python3 $(SCAN_CAPTURE_BAD)/make_cases.py --netlist $(ENGINE_NETLIST) --chains $(ENGINE_CHAINS) --out $(BAD_DIR)
	$(call expect_failure,scan_capture_moved_d,$(ENGINE_CAPTURE) --netlist $(BAD_DIR)/scan_capture_moved_d.v \
		--work $(BAD_DIR)/scan_capture_moved_d,FAIL [1-9][0-9]* mismatches in [0-9]+ compared bits)
	$(call expect_failure,scan_capture_unscanned_absent,$(ENGINE_CAPTURE) --netlist $(ENGINE_NETLIST) \
		--unscanned u_no_such.stage1 --work $(BAD_DIR)/scan_capture_unscanned_absent,\
		1 flops listed outside scan are not cells of the netlist)
	$(call case_verdict,scan-capture-bad-cases)
