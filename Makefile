# Outrigger-LDPC build

ENGINE_DIR ?= build/ldpc_engine
ENGINE_FILES ?= rtl/engine/files.f
ENGINE_RTL = $(shell grep -v -E '^[[:space:]]*(\#|//|\+|-|$$)' $(ENGINE_FILES) 2>/dev/null)
ENGINE_SDC = $(wildcard flow/constraints/ldpc_engine_*.sdc)
LAYOUT_COMMON = flow/common/platform.tcl flow/common/checks.tcl

include tools/tools.mk
-include tools/outrigger.mk
-include tools/backend.mk
-include tools/checks.mk
-include tools/outrigger_backend.mk

.DELETE_ON_ERROR:

.PHONY: synth-engine floorplan-engine place-engine views-engine equiv-engine vectors ci-flow clean FORCE

synth-engine: $(ENGINE_DIR)/synth/ldpc_engine.v
floorplan-engine: $(ENGINE_DIR)/pdn.odb
place-engine: $(ENGINE_DIR)/placed.odb
views-engine: $(ENGINE_DIR)/views.done
equiv-engine: $(ENGINE_DIR)/proof/passed
ci-flow: place-engine equiv-engine

vectors:
	python3 model/gen_vectors.py

clean:
	rm -rf $(ENGINE_DIR)

# Refresh a stage's input record only when the content of its inputs changes
$(ENGINE_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(ENGINE_DIR)/synth.inputs: $(ENGINE_FILES) $(ENGINE_RTL) $(ENGINE_SDC) $(ENGINE_SYNTH_SCRIPTS)
$(ENGINE_DIR)/synth/ldpc_engine.v: $(ENGINE_DIR)/synth.inputs
	$(call synthesize_engine,$(ENGINE_DIR)/synth,$(ENGINE_FILES))

# Floorplan, scan flops and power grid
$(ENGINE_DIR)/floorplan.inputs: $(ENGINE_DIR)/synth/ldpc_engine.v flow/ldpc_engine/floorplan.tcl $(LAYOUT_COMMON) $(ENGINE_SDC)
$(ENGINE_DIR)/floorplan.odb: $(ENGINE_DIR)/floorplan.inputs
	$(call layout_stage,flow/ldpc_engine/floorplan.tcl,$(ENGINE_DIR)/floorplan.log)

$(ENGINE_DIR)/scan.inputs: $(ENGINE_DIR)/floorplan.odb flow/ldpc_engine/scan_swap.tcl $(LAYOUT_COMMON)
$(ENGINE_DIR)/scan.odb: $(ENGINE_DIR)/scan.inputs
	$(call layout_stage,flow/ldpc_engine/scan_swap.tcl,$(ENGINE_DIR)/scan.log)

$(ENGINE_DIR)/pdn.inputs: $(ENGINE_DIR)/scan.odb flow/ldpc_engine/pdn.tcl $(LAYOUT_COMMON)
$(ENGINE_DIR)/pdn.odb: $(ENGINE_DIR)/pdn.inputs
	$(call layout_stage,flow/ldpc_engine/pdn.tcl,$(ENGINE_DIR)/pdn.log)

# Placement with scan stitching
$(ENGINE_DIR)/place.inputs: $(ENGINE_DIR)/pdn.odb flow/ldpc_engine/place.tcl flow/ldpc_engine/scan_stitch.tcl flow/ldpc_engine/report_stages.tcl $(LAYOUT_COMMON) $(ENGINE_SDC)
$(ENGINE_DIR)/placed.odb: $(ENGINE_DIR)/place.inputs
	$(call layout_stage,flow/ldpc_engine/place.tcl,$(ENGINE_DIR)/place.log)

# Abstract and timing views of the placed partition
$(ENGINE_DIR)/views.inputs: $(ENGINE_DIR)/placed.odb flow/ldpc_engine/views.tcl $(LAYOUT_COMMON) $(ENGINE_SDC)
$(ENGINE_DIR)/views.done: $(ENGINE_DIR)/views.inputs
	$(call layout_stage,flow/ldpc_engine/views.tcl,$(ENGINE_DIR)/views_SS.log,SS)
	$(call layout_stage,flow/ldpc_engine/views.tcl,$(ENGINE_DIR)/views_FF.log,FF)
	$(call layout_stage,flow/ldpc_engine/views.tcl,$(ENGINE_DIR)/views_TT.log,TT)
	touch $@

# Equivalence of the last placed netlist with the RTL
$(ENGINE_DIR)/proof.inputs: $(ENGINE_DIR)/placed.odb flow/ldpc_engine/netlist_for_proof.tcl tools/tools.mk $(ENGINE_FILES) $(ENGINE_RTL)
$(ENGINE_DIR)/proof/passed: $(ENGINE_DIR)/proof.inputs
	rm -rf $(ENGINE_DIR)/proof
	$(call equivalence_reference,$(ENGINE_DIR)/proof,$(ENGINE_FILES))
	$(call layout_stage,flow/ldpc_engine/netlist_for_proof.tcl,$(ENGINE_DIR)/proof/netlist.log)
	$(call equivalence_job,$(ENGINE_DIR)/proof)
	$(call equivalence_check,$(ENGINE_DIR)/proof)
	touch $@

# Floorplan and scan targets of the placed partition
.PHONY: engine-check
engine-check: $(ENGINE_DIR)/placed.odb
	python3 scripts/check_floorplan.py --level partition --def $(ENGINE_DIR)/placed.def \
		--settings flow/ldpc_engine/floorplan.tcl --settings flow/common/platform.tcl

# Continuous integration: model, function sign-off, partition flow, early sign-off
CI_DIR = build/ci
FUNCTION_CHECKS ?= lock,design,bench,mutants
SIGNOFF_CORES ?= 12

.PHONY: ci ci-model ci-function ci-early
ci: ci-model ci-function ci-flow engine-check floorplan-check-cases checks-engine checks-bad-cases ci-early
	@echo "ci: every step passed"

ci-model:
	@echo "ci: model tests"
	python3 -m pytest -q tests/test_model.py

ci-function:
	@echo "ci: function checks of the partition and the top"
	signoff run signoff/ldpc_engine.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(CI_DIR)/function-ldpc_engine
	signoff run signoff/outrigger.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(CI_DIR)/function-outrigger

# The top's early run takes the placed partition's views, since CI routes nothing
ci-early: place-engine views-engine outrigger-synth
	@echo "ci: early sign-off of both levels"
	signoff run signoff/ldpc_engine.toml -j $(SIGNOFF_CORES) --early $(ENGINE_DIR)/placed.def --out $(CI_DIR)/early-ldpc_engine
	mkdir -p $(CI_DIR)/engine-views
	cp $(ENGINE_DIR)/ldpc_engine.lef $(CI_DIR)/engine-views/ldpc_engine.lef
	cp $(ENGINE_DIR)/ldpc_engine_slow.lib $(CI_DIR)/engine-views/ldpc_engine_SS.lib
	cp $(ENGINE_DIR)/ldpc_engine_typical.lib $(CI_DIR)/engine-views/ldpc_engine_TT.lib
	cp $(ENGINE_DIR)/ldpc_engine_fast.lib $(CI_DIR)/engine-views/ldpc_engine_FF.lib
	signoff run signoff/outrigger.toml -j $(SIGNOFF_CORES) -D engine_views=$(CI_DIR)/engine-views --early $(OUTRIGGER_DIR)/synth/outrigger.v --out $(CI_DIR)/early-outrigger
