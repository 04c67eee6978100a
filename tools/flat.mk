# Flat timing across the hierarchy

FLAT_DIR ?= build/flat
FLAT_SCRIPT = scripts/flat_timing.tcl
FLAT_TIMER ?= laypnr -exit
FLAT_SESSION = $(PIN_CPUS) $(FLAT_TIMER)
ENGINE_VIEWS ?= $(ENGINE_DIR)/final
OUTRIGGER_FINAL ?= $(OUTRIGGER_DIR)/final
FLAT_TOP_NETLIST ?= $(OUTRIGGER_FINAL)/outrigger.v
FLAT_TOP_SPEF ?= $(OUTRIGGER_FINAL)/outrigger_{corner}.spef
FLAT_ENGINE_NETLIST ?= $(ENGINE_VIEWS)/ldpc_engine.v
FLAT_ENGINE_SPEF ?= $(ENGINE_VIEWS)/ldpc_engine_{corner}.spef
FLAT_TOP_MODES ?= func engines_off scan_shift mbist
FLAT_ENGINE_MODES ?= func scan_shift mbist
FLAT_CORNERS ?= SS FF
FLAT_ESTIMATE_DEF ?= $(OUTRIGGER_DIR)/cts.def
FLAT_WITH_ENGINES = FLAT_PARTITION=ldpc_engine FLAT_PARTITION_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_PARTITION_SPEF='$(FLAT_ENGINE_SPEF)'

# Run the flat timing script: $(1) output folder, $(2) its settings
define flat_timing
	@mkdir -p $(1)
	@echo "timing: flat timing into $(1)"
	@{ FLAT_OUT=$(1) FLAT_CORNERS='$(FLAT_CORNERS)' THREADS=$(THREADS) $(2) $(FLAT_SESSION) $(FLAT_SCRIPT); echo $$? > $(1)/status; } 2>&1 \
		| tee $(1)/run.log | grep --line-buffered -E '^(flat:|CHECK FAIL|FLAT TIMING)'; status=$$(cat $(1)/status); \
	if ! grep -q '^FLAT TIMING' $(1)/run.log; then tail -20 $(1)/run.log; [ $$status -ne 0 ] || status=1; \
		echo "timing: the flat timing session gave no verdict (status $$status, log $(1)/run.log)"; fi; \
	exit $$status
endef

.PHONY: flat-timing flat-timing-estimate flat-timing-engine flat-timing-cases

# The routed top with the routed partition in each copy
flat-timing:
	$(call flat_timing,$(FLAT_DIR)/outrigger,FLAT_TOP=outrigger FLAT_MODES='$(FLAT_TOP_MODES)' \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' $(FLAT_WITH_ENGINES))

# A placed top whose parasitics are estimated from its DEF, for development only
flat-timing-estimate:
	$(call flat_timing,$(FLAT_DIR)/outrigger_estimate,FLAT_TOP=outrigger FLAT_MODES='$(FLAT_TOP_MODES)' FLAT_PARASITICS=estimate \
		FLAT_TOP_DEF=$(FLAT_ESTIMATE_DEF) FLAT_PARTITION_LEF=$(ENGINE_VIEWS)/ldpc_engine.lef \
		FLAT_PARTITION_LIB=$(ENGINE_VIEWS)/ldpc_engine_SS.lib $(FLAT_WITH_ENGINES))

# The routed partition alone, in its own modes
flat-timing-engine:
	$(call flat_timing,$(FLAT_DIR)/ldpc_engine,FLAT_TOP=ldpc_engine FLAT_MODES='$(FLAT_ENGINE_MODES)' \
		FLAT_TOP_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_TOP_SPEF='$(FLAT_ENGINE_SPEF)')

# Show that the script passes the routed partition and fails each bad input for its reason
FLAT_CASES = tests/cases/flat_bad
FLAT_CASE = FLAT_TOP=ldpc_engine FLAT_MODES=func FLAT_CORNERS=SS THREADS=$(THREADS) \
	FLAT_TOP_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_TOP_SPEF='$(FLAT_ENGINE_SPEF)'
FLAT_CASE_RUN = $(FLAT_SESSION) $(FLAT_SCRIPT)

flat-timing-cases: BAD_DIR = $(FLAT_DIR)/cases
flat-timing-cases:
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	python3 $(FLAT_CASES)/make_cases.py --spef $(subst {corner},SS,$(FLAT_ENGINE_SPEF)) --out $(BAD_DIR)
	$(call expect_pass,flat_good,$(FLAT_CASE) FLAT_OUT=$(BAD_DIR)/flat_good $(FLAT_CASE_RUN))
	$(call expect_failure,flat_wrong_design,$(FLAT_CASE) FLAT_OUT=$(BAD_DIR)/flat_wrong_design \
		FLAT_TOP_SPEF='$(FLAT_CASES)/wrong_design_{corner}.spef' $(FLAT_CASE_RUN),is a SPEF of ldpc_engine: it describes outrigger)
	$(call expect_failure,flat_unannotated,$(FLAT_CASE) FLAT_OUT=$(BAD_DIR)/flat_unannotated \
		FLAT_TOP_SPEF='$(BAD_DIR)/unannotated_{corner}.spef' $(FLAT_CASE_RUN),every driver annotated: [0-9]+ drivers without parasitics)
	$(call expect_failure,flat_tight_clock,$(FLAT_CASE) FLAT_OUT=$(BAD_DIR)/flat_tight_clock \
		FLAT_SDC_DIR=$(FLAT_CASES)/tight_clock $(FLAT_CASE_RUN),setup slack not negative: -[0-9.]+ ps)
	$(call expect_failure,flat_hold_uncertainty,$(FLAT_CASE) FLAT_OUT=$(BAD_DIR)/flat_hold_uncertainty \
		FLAT_SDC_DIR=$(FLAT_CASES)/hold_uncertainty $(FLAT_CASE_RUN),hold slack not negative: -[0-9.]+ ps)
	$(call expect_failure,flat_no_output_delay,$(FLAT_CASE) FLAT_OUT=$(BAD_DIR)/flat_no_output_delay \
		FLAT_SDC_DIR=$(FLAT_CASES)/no_output_delay $(FLAT_CASE_RUN),every endpoint and port constrained: .*output)
	$(call expect_failure,flat_unmatched_query,$(FLAT_CASE) FLAT_OUT=$(BAD_DIR)/flat_unmatched_query \
		FLAT_SDC_DIR=$(FLAT_CASES)/unmatched_query $(FLAT_CASE_RUN),matches nothing)
	$(call expect_failure,flat_missing_sdc,$(FLAT_CASE) FLAT_OUT=$(BAD_DIR)/flat_missing_sdc \
		FLAT_MODES='func no_such_mode' $(FLAT_CASE_RUN),input .*ldpc_engine_no_such_mode.sdc is missing)
	$(call expect_failure,flat_missing_model,$(FLAT_CASE) FLAT_OUT=$(BAD_DIR)/flat_missing_model \
		FLAT_MACROS=fakeram_256x128 $(FLAT_CASE_RUN),every cell has a timing model: [0-9]+ cells without one)
	$(call expect_failure,flat_broken_netlist,$(FLAT_CASE) FLAT_OUT=$(BAD_DIR)/flat_broken_netlist \
		FLAT_TOP_NETLIST=$(FLAT_CASES)/broken_netlist.v $(FLAT_CASE_RUN),func_SS: (FAIL|the session))
	$(call case_verdict,flat-timing-cases)
