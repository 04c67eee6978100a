# Top flow: synthesis, floorplan, power grid and placement

OUTRIGGER_DIR ?= build/outrigger
OUTRIGGER_FILES ?= rtl/top/files.f
OUTRIGGER_SDC ?= flow/constraints/outrigger_func.sdc
OUTRIGGER_RTL = $(shell grep -vE '^[[:space:]]*(#|//|$$)' $(OUTRIGGER_FILES) 2>/dev/null)
OUTRIGGER_SDCS = $(OUTRIGGER_SDC) $(wildcard flow/constraints/outrigger_*.sdc)
ENGINE_DIR ?= build/ldpc_engine
ENGINE_LEF ?= $(ENGINE_DIR)/ldpc_engine.lef
ENGINE_LIB ?= $(ENGINE_DIR)/ldpc_engine_slow.lib

# Use the partition's placed abstract once it exists, else the planning abstract
PLANNED_ENGINE = $(OUTRIGGER_DIR)/partition/ldpc_engine
TOP_ENGINE_LEF = $(if $(wildcard $(ENGINE_LEF)),$(ENGINE_LEF),$(PLANNED_ENGINE).lef)
TOP_ENGINE_LIB = $(if $(wildcard $(ENGINE_LIB)),$(ENGINE_LIB),$(PLANNED_ENGINE).lib)

TOP_LAYOUT_ENV = OUTRIGGER_DIR=$(OUTRIGGER_DIR) THREADS=$(THREADS) ENGINE_LEF=$(TOP_ENGINE_LEF) \
	ENGINE_LIB=$(TOP_ENGINE_LIB) NETLIST=$(OUTRIGGER_DIR)/synth/outrigger.v SDC=$(OUTRIGGER_SDC)

# Run one top layout stage: $(1) stage name, $(2) more settings, $(3) log name if not the stage's
define outrigger_stage
	@echo "layout: outrigger $(1) $(2)"
	@$(TOP_LAYOUT_ENV) $(2) $(LAYOUT) flow/outrigger/$(1).tcl > $(OUTRIGGER_DIR)/$(or $(3),$(1)).log 2>&1; status=$$?; \
	grep -E "^(CHECK|(floorplan|scan|pdn|place|spares):)" $(OUTRIGGER_DIR)/$(or $(3),$(1)).log; \
	if [ $$status -ne 0 ]; then tail -30 $(OUTRIGGER_DIR)/$(or $(3),$(1)).log; exit $$status; fi
endef

.PHONY: outrigger-synth outrigger-floorplan outrigger-scan outrigger-pdn outrigger-spares outrigger-place outrigger-check

$(PLANNED_ENGINE).lef $(PLANNED_ENGINE).lib: flow/outrigger/partition_abstract.py
	python3 flow/outrigger/partition_abstract.py $(OUTRIGGER_DIR)/partition

$(OUTRIGGER_DIR)/synth/outrigger.v: tools/synth_outrigger.tcl tools/synth_common.tcl $(OUTRIGGER_FILES) $(OUTRIGGER_RTL) \
		$(OUTRIGGER_SDCS) $(TOP_ENGINE_LIB)
	rm -rf $(OUTRIGGER_DIR)/synth && mkdir -p $(OUTRIGGER_DIR)/synth
	@echo "synthesis: outrigger into $(OUTRIGGER_DIR)/synth"
	$(SYNTHESIS) tools/synth_outrigger.tcl $(OUTRIGGER_DIR)/synth $(OUTRIGGER_FILES) $(THREADS) $(TOP_ENGINE_LIB) $(OUTRIGGER_SDC) \
		> $(OUTRIGGER_DIR)/synth/synth.log 2>&1 || { tail -40 $(OUTRIGGER_DIR)/synth/synth.log; exit 1; }
	@grep -E "^synthesis:|FLOW-040|FLOW-042" $(OUTRIGGER_DIR)/synth/synth.log || true

$(OUTRIGGER_DIR)/floorplan.odb: $(OUTRIGGER_DIR)/synth/outrigger.v $(TOP_ENGINE_LEF) flow/outrigger/floorplan.tcl \
		flow/outrigger/settings.tcl flow/common/platform.tcl flow/common/checks.tcl
	$(call outrigger_stage,floorplan)

$(OUTRIGGER_DIR)/scan.odb: $(OUTRIGGER_DIR)/floorplan.odb flow/outrigger/scan_swap.tcl flow/outrigger/settings.tcl
	$(call outrigger_stage,scan_swap)

$(OUTRIGGER_DIR)/pdn.odb: $(OUTRIGGER_DIR)/scan.odb flow/outrigger/pdn.tcl flow/outrigger/bumps.tcl flow/outrigger/settings.tcl
	$(call outrigger_stage,pdn)

# Spare cell groups, placed where a trial placement puts the dispatch, FIFO, configuration and TAP logic
$(OUTRIGGER_DIR)/spares.odb: $(OUTRIGGER_DIR)/pdn.odb flow/outrigger/spares.tcl flow/common/spares.tcl flow/outrigger/settings.tcl
	$(call outrigger_stage,spares,SPARE_STEP=query,spare_query)
	$(call outrigger_stage,spares,SPARE_STEP=insert)

$(OUTRIGGER_DIR)/placed.odb: $(OUTRIGGER_DIR)/spares.odb flow/outrigger/place.tcl flow/outrigger/scan_stitch.tcl \
		flow/outrigger/settings.tcl
	$(call outrigger_stage,place)

outrigger-synth: $(OUTRIGGER_DIR)/synth/outrigger.v
outrigger-floorplan: $(OUTRIGGER_DIR)/floorplan.odb
outrigger-scan: $(OUTRIGGER_DIR)/scan.odb
outrigger-pdn: $(OUTRIGGER_DIR)/pdn.odb
outrigger-spares: $(OUTRIGGER_DIR)/spares.odb
outrigger-place: $(OUTRIGGER_DIR)/placed.odb

# Hold the placed top to its floorplan and scan targets
OUTRIGGER_CHECK_DEF ?= $(OUTRIGGER_DIR)/placed.def
OUTRIGGER_CHECK_INPUT ?= $(OUTRIGGER_DIR)/placed.odb
outrigger-check: $(OUTRIGGER_CHECK_INPUT)
	python3 scripts/check_floorplan.py --level top --def $(OUTRIGGER_CHECK_DEF) \
		--settings flow/outrigger/settings.tcl --lef $(TOP_ENGINE_LEF)

# Show that the floorplan check passes its good cases and fails every bad one
FLOORPLAN_CASES = tests/cases/floorplan_bad
CASE_SETTINGS_top = --settings flow/outrigger/settings.tcl
CASE_SETTINGS_partition = --settings flow/ldpc_engine/floorplan.tcl --settings flow/common/platform.tcl

.PHONY: floorplan-check-cases
floorplan-check-cases:
	@mkdir -p $(OUTRIGGER_DIR); failed=0; for case in $(FLOORPLAN_CASES)/*.def; do \
		name=$$(basename $$case .def); level=$${name%%_*}; \
		if [ $$level = top ]; then settings="$(CASE_SETTINGS_top)"; else settings="$(CASE_SETTINGS_partition)"; fi; \
		python3 scripts/check_floorplan.py --level $$level --def $$case $$settings --lef $(FLOORPLAN_CASES)/ldpc_engine.lef \
			> $(OUTRIGGER_DIR)/case_$$name.log 2>&1; status=$$?; \
		case $$name in *_good) want=0 ;; *) want=1 ;; esac; \
		if [ $$status -eq $$want ]; then echo "case $$name: exit $$status as expected: $$(grep -m1 FAIL $(OUTRIGGER_DIR)/case_$$name.log || tail -1 $(OUTRIGGER_DIR)/case_$$name.log)"; \
		else echo "case $$name: exit $$status, expected $$want"; failed=1; fi; \
	done; exit $$failed

# Draw the placed top
.PHONY: outrigger-picture
outrigger-picture: $(OUTRIGGER_DIR)/placed.odb
	ENGINE_LEF=$(TOP_ENGINE_LEF) LAYOUT_DEF=$(OUTRIGGER_DIR)/placed.def PICTURE=$(OUTRIGGER_DIR)/placed.png \
		QT_QPA_PLATFORM=offscreen $(PIN_CPUS) openroad -exit flow/outrigger/picture.tcl > $(OUTRIGGER_DIR)/picture.log 2>&1
