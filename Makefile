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
-include tools/flat.mk
-include tools/capture.mk

.DELETE_ON_ERROR:

.PHONY: synth-engine floorplan-engine spares-engine place-engine views-engine equiv-engine vectors ci-flow clean FORCE

synth-engine: $(ENGINE_DIR)/synth/ldpc_engine.v
floorplan-engine: $(ENGINE_DIR)/pdn.odb
spares-engine: $(ENGINE_DIR)/spares.odb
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

# Spare cell groups, placed where a trial placement puts the rotators and scorers
$(ENGINE_DIR)/spares.inputs: $(ENGINE_DIR)/pdn.odb flow/ldpc_engine/spares.tcl flow/common/spares.tcl $(LAYOUT_COMMON)
$(ENGINE_DIR)/spares.odb: $(ENGINE_DIR)/spares.inputs
	$(call layout_stage,flow/ldpc_engine/spares.tcl,$(ENGINE_DIR)/spare_query.log,,SPARE_STEP=query)
	$(call layout_stage,flow/ldpc_engine/spares.tcl,$(ENGINE_DIR)/spares.log,,SPARE_STEP=insert)

# Placement with scan stitching
$(ENGINE_DIR)/place.inputs: $(ENGINE_DIR)/spares.odb flow/ldpc_engine/place.tcl flow/ldpc_engine/scan_stitch.tcl flow/ldpc_engine/report_stages.tcl $(LAYOUT_COMMON) $(ENGINE_SDC)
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

# Spare cell checks, on a layout, plan list and chain list of the same run
SPARE_ENGINE_LAYOUT ?= $(ENGINE_LAYOUT)
ENGINE_SPARES ?= $(ENGINE_DIR)/spares.txt
ENGINE_SPARE_PLAN ?= flow/ldpc_engine/spares.tcl
SPARE_OUTRIGGER_LAYOUT ?= $(OUTRIGGER_LAYOUT)
OUTRIGGER_SPARES ?= $(OUTRIGGER_DIR)/spares.txt
OUTRIGGER_SPARE_PLAN ?= flow/outrigger/spares.tcl
# Used list of the top's metal change, empty while every spare is unused
OUTRIGGER_SPARES_USED ?=
SPARE_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
SPARE_CELL_LEFS = $(foreach vt,L R SL,$(SPARE_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_ENGINE_LEFS = $(SPARE_CELL_LEFS) $(SPARE_KIT_LEF)/fakeregfile_128x64.lef
# The partition LEF lets the top's check see a spare that overlaps an engine
SPARE_TOP_LEFS = $(SPARE_CELL_LEFS) $(SPARE_KIT_LEF)/fakeram_256x128.lef $(SPARE_KIT_LEF)/fakeregfile_128x64.lef \
	$(TOP_ENGINE_LEF)
SPARE_BAD = tests/cases/spares_bad

# Run the spare check: $(1) DEF, $(2) plan list, $(3) stage script, $(4) chain list, $(5) LEFs, $(6) used list
spare_check = python3 scripts/check_spares.py --def $(1) --spares $(2) --plan $(3) --chains $(4) $(addprefix --lef ,$(5)) \
	$(addprefix --used ,$(6))
spare_engine = $(call spare_check,$(1),$(2),$(3),$(4),$(SPARE_ENGINE_LEFS),$(5))

.PHONY: spare-check-engine spare-check-top spare-check-cases

spare-check-engine:
	$(call spare_engine,$(SPARE_ENGINE_LAYOUT),$(ENGINE_SPARES),$(ENGINE_SPARE_PLAN),$(ENGINE_CHAINS))

spare-check-top:
	$(call spare_check,$(SPARE_OUTRIGGER_LAYOUT),$(OUTRIGGER_SPARES),$(OUTRIGGER_SPARE_PLAN),$(OUTRIGGER_CHAINS),$(SPARE_TOP_LEFS),\
		$(OUTRIGGER_SPARES_USED))

# Cases made from the partition's layout and plan list, each with one fault that the check must name
spare-check-cases: BAD_DIR = $(CHECKS_DIR)/bad/spares
spare-check-cases:
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	python3 $(SPARE_BAD)/make_cases.py --def $(SPARE_ENGINE_LAYOUT) --spares $(ENGINE_SPARES) --plan $(ENGINE_SPARE_PLAN) \
		--chains $(ENGINE_CHAINS) $(addprefix --lef ,$(SPARE_CELL_LEFS)) --out $(BAD_DIR)
	$(call expect_pass,spare_good,$(call spare_engine,$(SPARE_ENGINE_LAYOUT),$(ENGINE_SPARES),$(ENGINE_SPARE_PLAN),$(ENGINE_CHAINS)))
	$(call expect_failure,spare_used_by_logic,$(call spare_engine,$(BAD_DIR)/spare_used_by_logic.def,$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(ENGINE_CHAINS)),FAIL open_outputs: spare_g[0-9]+_u[0-9]+/[A-Z0-9]+ drives net .* which holds)
	$(call expect_failure,spare_missing_group,$(call spare_engine,$(BAD_DIR)/missing_group.def,$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(ENGINE_CHAINS)),FAIL placement: spare_g[0-9]+_u00 is not in the DEF)
	$(call expect_failure,spare_moved,$(call spare_engine,$(BAD_DIR)/moved_spare.def,$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(ENGINE_CHAINS)),FAIL placement: spare_g[0-9]+_u[0-9]+ is at .* listed)
	$(call expect_failure,spare_resized,$(call spare_engine,$(BAD_DIR)/resized_spare.def,$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(ENGINE_CHAINS)),FAIL placement: spare_g[0-9]+_u[0-9]+ is [A-Za-z0-9_]+ in the DEF)
	$(call expect_failure,spare_not_fixed,$(call spare_engine,$(BAD_DIR)/placed_spare.def,$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(ENGINE_CHAINS)),FAIL placement: spare_g[0-9]+_u[0-9]+ is PLACED)
	$(call expect_failure,spare_open_input,$(call spare_engine,$(BAD_DIR)/open_spare_input.def,$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(ENGINE_CHAINS)),FAIL tie_nets: spare_g[0-9]+_u[0-9]+/[A-Z0-9]+ is on no net)
	$(call expect_failure,spare_clock_on_tree,$(call spare_engine,$(BAD_DIR)/spare_clock_on_tree.def,$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(ENGINE_CHAINS)),FAIL clock_and_scan: clock pin spare_g[0-9]+_u[0-9]+/CLK is on)
	$(call expect_failure,spare_in_chain,$(call spare_engine,$(SPARE_ENGINE_LAYOUT),$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(BAD_DIR)/spare_in_chain.txt),FAIL clock_and_scan: spare_g[0-9]+_u[0-9]+ is in scan chain)
	$(call expect_failure,spare_unlisted,$(call spare_engine,$(SPARE_ENGINE_LAYOUT),$(BAD_DIR)/unlisted_spare.txt,\
		$(ENGINE_SPARE_PLAN),$(ENGINE_CHAINS)),FAIL unlisted_spares: component spare_g[0-9]+_u[0-9]+ .* is not in the list)
	$(call expect_failure,spare_wrong_content,$(call spare_engine,$(SPARE_ENGINE_LAYOUT),$(ENGINE_SPARES),\
		$(BAD_DIR)/wrong_content.tcl,$(ENGINE_CHAINS)),FAIL group_content: group [0-9]+ holds [0-9]+ x [A-Za-z0-9_]+.* planned)
	$(call expect_failure,spare_truncated_def,$(call spare_engine,$(BAD_DIR)/truncated_def.def,$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(ENGINE_CHAINS)),FAIL inputs: DEF: .* ends before END DESIGN)
	$(call expect_failure,spare_unparsed_list,$(call spare_engine,$(SPARE_ENGINE_LAYOUT),$(BAD_DIR)/unparsed_list_line.txt,\
		$(ENGINE_SPARE_PLAN),$(ENGINE_CHAINS)),FAIL inputs: .*unparsed line: cell)
	$(call expect_failure,spare_empty_list,$(call spare_engine,$(SPARE_ENGINE_LAYOUT),$(BAD_DIR)/empty_list.txt,\
		$(ENGINE_SPARE_PLAN),$(ENGINE_CHAINS)),FAIL inputs: plan list: .*no group)
	$(call expect_failure,spare_missing_setting,$(call spare_engine,$(SPARE_ENGINE_LAYOUT),$(ENGINE_SPARES),\
		$(BAD_DIR)/missing_plan_setting.tcl,$(ENGINE_CHAINS)),FAIL inputs: plan: .*spare_tie_high is missing)
	$(call expect_failure,spare_missing_def,$(call spare_engine,$(BAD_DIR)/no_such_layout.def,$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(ENGINE_CHAINS)),FAIL inputs: DEF .* is missing)
	$(call expect_pass,spare_used_good,$(call spare_engine,$(BAD_DIR)/spare_used.def,$(ENGINE_SPARES),$(ENGINE_SPARE_PLAN),\
		$(BAD_DIR)/spare_used_chains.txt,$(BAD_DIR)/spare_used.txt))
	$(call expect_failure,spare_used_no_list,$(call spare_engine,$(BAD_DIR)/spare_used.def,$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(BAD_DIR)/spare_used_chains.txt),FAIL tie_nets: spare_g[0-9]+_u[0-9]+/[A-Z0-9]+ is on)
	$(call expect_failure,spare_used_unlisted,$(call spare_engine,$(BAD_DIR)/spare_used.def,$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(BAD_DIR)/spare_used_chains.txt,$(BAD_DIR)/spare_used_unlisted.txt),\
		FAIL used_spares: .*spare_g[0-9]+_u[0-9]+ .* is used and not in the used list)
	$(call expect_failure,spare_used_still_tied,$(call spare_engine,$(BAD_DIR)/spare_used.def,$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(BAD_DIR)/spare_used_chains.txt,$(BAD_DIR)/spare_used_tied.txt),\
		FAIL used_spares: .*spare_g[0-9]+_u[0-9]+/[A-Z0-9]+ is still on its tie net)
	$(call expect_failure,spare_used_unparsed,$(call spare_engine,$(BAD_DIR)/spare_used.def,$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(BAD_DIR)/spare_used_chains.txt,$(BAD_DIR)/spare_used_unparsed.txt),\
		FAIL inputs: used list: .*unparsed line: used)
	$(call expect_failure,spare_used_not_spare,$(call spare_engine,$(BAD_DIR)/spare_used.def,$(ENGINE_SPARES),\
		$(ENGINE_SPARE_PLAN),$(BAD_DIR)/spare_used_chains.txt,$(BAD_DIR)/spare_used_not_spare.txt),\
		FAIL inputs: used list: .* is not a spare of the plan list)
	$(call case_verdict,spare-check-cases)

# Bump map of the top against its floorplan and the grid's feed points
BUMP_CASES = tests/cases/bumps_bad
BUMP_CASES_DIR = build/bump_cases
CHECK_BUMPS = python3 scripts/check_bumps.py --settings flow/outrigger/settings.tcl

.PHONY: bump-check bump-check-cases
BUMP_CHECK_DEF ?= $(OUTRIGGER_DIR)/pdn.def
BUMP_CHECK_SOURCES ?= $(OUTRIGGER_DIR)/power_sources.toml
BUMP_CHECK_INPUT ?= $(OUTRIGGER_DIR)/pdn.odb
bump-check: $(BUMP_CHECK_INPUT)
	$(CHECK_BUMPS) --bumps flow/outrigger/bumps.tcl --def $(BUMP_CHECK_DEF) $(addprefix --lef ,$(TOP_ENGINE_LEF)) \
		--sources $(BUMP_CHECK_SOURCES)

# Write the grid stage's bump feed points into the top's sign-off configuration
.PHONY: power-sources
power-sources: $(OUTRIGGER_DIR)/pdn.odb
	{ echo "# Bump feed points of the top for the static IR drop, one line a supply net:"; \
	  echo "# written by make power-sources from the grid stage's power_sources.toml"; \
	  echo "# (flow/outrigger/pdn.tcl, from the bump map in flow/outrigger/bumps.tcl)"; \
	  echo "[power]"; grep '^sources\.' $(OUTRIGGER_DIR)/power_sources.toml; } > signoff/outrigger_power.toml

# Run one bump case: $(1) name, $(2) map, $(3) DEF, $(4) feed points, $(5) pattern of the last line after "check_bumps: "
define bump_case
	@$(CHECK_BUMPS) --bumps $(BUMP_CASES)/$(2).tcl --def $(BUMP_CASES)/$(3).def --lef $(BUMP_CASES)/ldpc_engine.lef \
		--sources $(BUMP_CASES)/$(4).toml > $(BUMP_CASES_DIR)/$(1).log 2>&1; status=$$?; \
	case "$(5)" in PASS) want=0 ;; *) want=1 ;; esac; \
	if [ $$status -eq $$want ] && tail -n 1 $(BUMP_CASES_DIR)/$(1).log | grep -q -x -E 'check_bumps: $(5)'; then \
		echo "case $(1): exit $$status as expected: $$(grep -m1 '^FAIL' $(BUMP_CASES_DIR)/$(1).log || tail -n 1 $(BUMP_CASES_DIR)/$(1).log)"; \
	else \
		echo "case $(1): exit $$status, expected $$want and 'check_bumps: $(5)' (log $(BUMP_CASES_DIR)/$(1).log)"; \
		echo $(1) >> $(BUMP_CASES_DIR)/unexpected; \
	fi
endef

bump-check-cases:
	rm -rf $(BUMP_CASES_DIR) && mkdir -p $(BUMP_CASES_DIR)
	python3 $(BUMP_CASES)/make_cases.py --out $(BUMP_CASES_DIR)/generated > /dev/null
	diff -r -q -x make_cases.py -x __pycache__ $(BUMP_CASES) $(BUMP_CASES_DIR)/generated
	$(call bump_case,good,good,good,good,PASS)
	$(call bump_case,pitch_x,pitch_x,good,pitch_x,FAIL in 1 of 9 checks: bump pitch)
	$(call bump_case,pitch_y,pitch_y,good,pitch_y,FAIL in 1 of 9 checks: bump pitch)
	$(call bump_case,stacked_bump,stacked_bump,good,stacked_bump,FAIL in 1 of 9 checks: bump pitch)
	$(call bump_case,pads_east,pads_east,good,pads_east,FAIL in 1 of 9 checks: pads on the die)
	$(call bump_case,die_short,good,die_short,good,FAIL in 1 of 9 checks: pads on the die)
	$(call bump_case,channel_decoder,channel_decoder,good,channel_decoder,FAIL in 1 of 9 checks: decoder bumps over partitions)
	$(call bump_case,north_decoder,north_decoder,good,north_decoder,FAIL in 1 of 9 checks: decoder bumps over partitions)
	$(call bump_case,engine_shifted,good,engine_shifted,good,FAIL in 1 of 9 checks: decoder bumps over partitions)
	$(call bump_case,always_on_over_engine,always_on_over_engine,good,always_on_over_engine,FAIL in 1 of 9 checks: always-on bumps off partitions)
	$(call bump_case,engine_no_decoder,engine_no_decoder,good,engine_no_decoder,FAIL in 1 of 9 checks: every partition fed)
	$(call bump_case,engine_no_ground,engine_no_ground,good,engine_no_ground,FAIL in 1 of 9 checks: every partition fed)
	$(call bump_case,west_no_ground,west_no_ground,good,west_no_ground,FAIL in 1 of 9 checks: side regions fed)
	$(call bump_case,ground_heavy,ground_heavy,good,ground_heavy,FAIL in 1 of 9 checks: power and ground counts)
	$(call bump_case,duplicate_name,duplicate_name,good,duplicate_name,FAIL in 1 of 9 checks: bump names and nets)
	$(call bump_case,unknown_net,unknown_net,good,unknown_net,FAIL in 2 of 9 checks: bump names and nets; power and ground counts)
	$(call bump_case,sources_missing_bump,good,good,sources_missing_bump,FAIL in 1 of 9 checks: power sources match the map)
	$(call bump_case,sources_stray_point,good,good,sources_stray_point,FAIL in 1 of 9 checks: power sources match the map)
	$(call bump_case,sources_missing_net,good,good,sources_missing_net,FAIL in 1 of 9 checks: power sources match the map)
	$(call bump_case,sources_unparsed,good,good,sources_unparsed,cannot read power sources .*)
	$(call bump_case,sources_missing_file,good,good,no_such_file,missing power sources .*)
	$(call bump_case,map_unparsed,map_unparsed,good,good,unparsed bump entry .*)
	@if [ -f $(BUMP_CASES_DIR)/unexpected ]; then \
		echo "bump-check-cases: $$(wc -l < $(BUMP_CASES_DIR)/unexpected) case(s) did not end as expected"; exit 1; fi
	@echo "bump-check-cases: every case ended as expected"

# Continuous integration: model, function sign-off, partition flow, early sign-off
CI_DIR = build/ci
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_CORES ?= 12

.PHONY: ci ci-model ci-function ci-early
ci: ci-model ci-function ci-flow engine-check spare-check-engine spare-check-cases floorplan-check-cases bump-check-cases \
	checks-engine scan-capture-engine checks-bad-cases scan-capture-bad-cases handoff-bad-cases ci-early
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

# Full build of both levels to GDS, hand-off views and sign-off
TOP_DIR = build/outrigger
ENGINE_VIEWS_DIR = $(ENGINE_DIR)/final
TOP_FINAL = $(TOP_DIR)/final
TOP_VARS = OUTRIGGER_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_VIEWS_DIR) \
	ENGINE_LEF=$(ENGINE_VIEWS_DIR)/ldpc_engine.lef ENGINE_LIB=$(ENGINE_VIEWS_DIR)/ldpc_engine_SS.lib

# The checks take the variables that built the top, so that none of its stages is built again
FINAL_CHECK_VARS = $(TOP_VARS) ENGINE_NETLIST=$(ENGINE_VIEWS_DIR)/ldpc_engine.v ENGINE_LAYOUT=$(ENGINE_VIEWS_DIR)/ldpc_engine.def \
	OUTRIGGER_NETLIST=$(TOP_FINAL)/outrigger.v OUTRIGGER_LAYOUT=$(TOP_FINAL)/outrigger.def

HANDOFF_DIR = build/handoff
SIGNOFF_LOGS = build/signoff-logs

.PHONY: engine-final top-final power-off-final handoff handoff-bad-cases signoff signoff-scripts

engine-final: gds-engine final-views-engine

top-final: engine-final
	$(MAKE) $(TOP_VARS) outrigger-gds outrigger-views

# Power-off records of the final netlists, one for each vector case. The sign-off checks take the same
# folder, so that make signoff after make handoff finds the records made and does not run them again.
POWER_OFF_FINAL = $(CHECKS_DIR)/power_off_final
POWER_OFF_FINAL_RECORDS = $(foreach case,$(POWER_OFF_VECTORS),$(POWER_OFF_FINAL)_$(case)/record.txt)
FINAL_CHECK_VARS += POWER_OFF_TOP_DIR=$(POWER_OFF_FINAL)

# Run the records in a make of their own after top-final, whose stages make the netlists that they read
power-off-final: top-final
	$(MAKE) --no-print-directory $(FINAL_CHECK_VARS) power-off-top

# Hand-off set, by folder: the top with its partitions in the GDS, the partition, and the power-off records.
# The routed DEF, netlist and spare list of each level are the start of a metal-only change.
RUN_NAME ?= unnamed
HANDOFF_CORNERS = SS TT FF
HANDOFF_TOP = outrigger.gds outrigger.def outrigger.lef outrigger.v \
	$(foreach corner,$(HANDOFF_CORNERS),outrigger_$(corner).lib outrigger_$(corner).spef)
HANDOFF_ENGINE = ldpc_engine.gds ldpc_engine.def ldpc_engine.lef ldpc_engine.v \
	$(foreach corner,$(HANDOFF_CORNERS),ldpc_engine_$(corner).lib ldpc_engine_$(corner).spef)
HANDOFF_TOP_SDC = $(wildcard flow/constraints/outrigger_*.sdc)
HANDOFF_ENGINE_SDC = $(wildcard flow/constraints/ldpc_engine_*.sdc)
HANDOFF_FILES = $(addprefix outrigger/,$(HANDOFF_TOP) $(notdir $(HANDOFF_TOP_SDC)) outrigger.upf spares.txt) \
	$(addprefix ldpc_engine/,$(HANDOFF_ENGINE) $(notdir $(HANDOFF_ENGINE_SDC)) spares.txt) \
	$(foreach case,$(POWER_OFF_VECTORS),power_off/$(case).txt)
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py

# Copy a file into the hand-off folder where it exists, and leave a missing one to the manifest: $(1) source, $(2) name
define handoff_copy
if [ -f $(1) ]; then cp $(1) $(HANDOFF_DIR)/$(2); else echo "handoff: $(1) is missing"; fi;
endef

# Collect the views that chip integration takes and write their manifest, which fails on a missing or empty file
handoff: top-final power-off-final
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/outrigger $(HANDOFF_DIR)/ldpc_engine $(HANDOFF_DIR)/power_off
	@$(foreach file,$(HANDOFF_TOP),$(call handoff_copy,$(TOP_FINAL)/$(file),outrigger/$(file))) true
	@$(foreach file,$(HANDOFF_TOP_SDC) upf/outrigger.upf,$(call handoff_copy,$(file),outrigger/$(notdir $(file)))) true
	@$(foreach file,$(HANDOFF_ENGINE),$(call handoff_copy,$(ENGINE_VIEWS_DIR)/$(file),ldpc_engine/$(file))) true
	@$(foreach file,$(HANDOFF_ENGINE_SDC),$(call handoff_copy,$(file),ldpc_engine/$(notdir $(file)))) true
	@$(call handoff_copy,$(TOP_DIR)/spares.txt,outrigger/spares.txt) $(call handoff_copy,$(ENGINE_DIR)/spares.txt,ldpc_engine/spares.txt) true
	@$(foreach case,$(POWER_OFF_VECTORS),$(call handoff_copy,$(POWER_OFF_FINAL)_$(case)/record.txt,power_off/$(case).txt)) true
	$(HANDOFF_MANIFEST) --dir $(HANDOFF_DIR) --run $(RUN_NAME) $(HANDOFF_FILES)
	@echo "handoff: $(words $(HANDOFF_FILES)) files of both levels and their manifest in $(HANDOFF_DIR)"

# Show that the manifest fails on a missing and on an empty file, each named, and on a file left out of the list
HANDOFF_CASES = tests/cases/handoff_bad
HANDOFF_GOOD = $(HANDOFF_MANIFEST) --dir $(BAD_DIR)/good --run cases
HANDOFF_BAD = $(HANDOFF_MANIFEST) --dir $(BAD_DIR)/bad --list $(BAD_DIR)/missing_empty.list --run cases

handoff-bad-cases: BAD_DIR = $(CHECKS_DIR)/bad/handoff
handoff-bad-cases:
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR) && cp -r $(HANDOFF_CASES)/. $(BAD_DIR)/
	echo "left from an earlier run" > $(BAD_DIR)/bad/manifest.txt
	$(call expect_pass,handoff_good,$(HANDOFF_GOOD) --list $(BAD_DIR)/good.list)
	@cd $(BAD_DIR)/good && awk 'length($$2) == 64 {print $$2 "  " $$3}' manifest.txt | sha256sum --check --quiet \
		|| { echo "case handoff_good: the sums of the manifest do not check"; echo handoff_sums >> ../unexpected; }
	$(call expect_failure,handoff_missing,$(HANDOFF_BAD),FAIL ldpc_engine/view_b.txt is missing)
	$(call expect_failure,handoff_empty,$(HANDOFF_BAD),FAIL outrigger/view_empty.txt is empty)
	@[ ! -e $(BAD_DIR)/bad/manifest.txt ] || { echo "case handoff_missing: an old manifest was left"; echo handoff_left >> $(BAD_DIR)/unexpected; }
	$(call expect_failure,handoff_unlisted,$(HANDOFF_GOOD) --list $(BAD_DIR)/unlisted.list,FAIL ldpc_engine/view_b.txt is in the folder but not in the list)
	$(call case_verdict,handoff-bad-cases)

# Clock trees of the final top: slew at every tree pin, port registers and
# partitions about the mean, as measured by the final stage
.PHONY: clock-check-top
clock-check-top:
	@grep -q "^final: clock measurement done" $(TOP_DIR)/final.log || { echo "clock-check: no clock measurement in $(TOP_DIR)/final.log"; exit 1; }
	@grep -E "^CHECK (PASS|FAIL) final" $(TOP_DIR)/final.log
	@grep -q "^final: clock measurement done, 0 check" $(TOP_DIR)/final.log || { echo "clock-check: the final top misses its clock targets"; exit 1; }
	@echo "clock-check: every clock target met"

# Run the project's own checks on the final layouts, every one, and fail at the end if any failed
SIGNOFF_SCRIPTS = engine-check outrigger-check clock-check-top scan-shift-engine scan-shift-top xprop-rtl xprop-engine xprop-top \
	power-off-rtl power-off-top power-off-bad-cases netlist-bench-top vt-share-engine vt-share-top bump-check flat-timing \
	spare-check-engine spare-check-top scan-capture-engine scan-capture-top
signoff-scripts:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/failed $(SIGNOFF_LOGS)/checks.txt; \
	for check in $(SIGNOFF_SCRIPTS); do \
		echo "signoff: $$check"; \
		if $(MAKE) --no-print-directory $(FINAL_CHECK_VARS) $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
			echo "signoff: $$check passed"; echo "check $$check passed" >> $(SIGNOFF_LOGS)/checks.txt; \
		else \
			echo "signoff: $$check FAILED (log $(SIGNOFF_LOGS)/$$check.log)"; echo $$check >> $(SIGNOFF_LOGS)/failed; \
			echo "check $$check FAILED" >> $(SIGNOFF_LOGS)/checks.txt; \
		fi; \
	done; \
	if [ -f $(SIGNOFF_LOGS)/failed ]; then echo "signoff: $$(wc -l < $(SIGNOFF_LOGS)/failed) project check(s) failed"; exit 1; fi; \
	echo "signoff: every project check passed"

# Rebuild both levels from the checkout, sign each off whole, then run the
# project's checks. Every step runs even when one before it failed, so that
# one miss does not hide the others, and the summary lists each verdict.
SIGNOFF_SUMMARY = $(SIGNOFF_LOGS)/summary.txt
SIGNOFF_FLAGS ?=
signoff: top-final
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/levels.failed; \
	start=$$(date +%s); \
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ' with uncommitted changes')"; \
	  echo "started $$(date -u +%Y-%m-%dT%H:%M:%SZ)$(if $(SIGNOFF_FLAGS), with $(SIGNOFF_FLAGS))"; } > $(SIGNOFF_SUMMARY); \
	for level in ldpc_engine outrigger; do \
		echo "signoff: sign-off of $$level"; \
		{ signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_LOGS)/$$level.status; } 2>&1 | tee $(SIGNOFF_LOGS)/$$level.log; \
		[ "$$(cat $(SIGNOFF_LOGS)/$$level.status)" = 0 ] || echo $$level >> $(SIGNOFF_LOGS)/levels.failed; \
		grep -E "^SIGNOFF (PASS|FAIL)" $(SIGNOFF_LOGS)/$$level.log >> $(SIGNOFF_SUMMARY) || echo "SIGNOFF no verdict for $$level" >> $(SIGNOFF_SUMMARY); \
	done; \
	rm -f $(SIGNOFF_LOGS)/checks.txt; \
	$(MAKE) --no-print-directory signoff-scripts || echo scripts >> $(SIGNOFF_LOGS)/levels.failed; \
	cat $(SIGNOFF_LOGS)/checks.txt >> $(SIGNOFF_SUMMARY) 2>/dev/null || echo "check results missing" >> $(SIGNOFF_SUMMARY); \
	echo "sign-off and checks took $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_SUMMARY); \
	cat $(SIGNOFF_SUMMARY); \
	if [ -f $(SIGNOFF_LOGS)/levels.failed ]; then echo "signoff: failed in $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/levels.failed)"; exit 1; fi; \
	echo "signoff: both levels signed off and every project check passed"
