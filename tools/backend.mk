# Partition back end: clock tree, routing, GDS and hand-off views

ENGINE_FINAL = $(ENGINE_DIR)/final
BACKEND_COMMON = $(LAYOUT_COMMON) flow/ldpc_engine/scenes.tcl
PYTHON_EXE ?= python3
ASAP7 = $(FLOW_HOME)/platforms/asap7
ENGINE_GDS_LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/fakeregfile_128x64.lef
ENGINE_CELL_GDS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts-engine groute-engine route-engine gds-engine final-views-engine

cts-engine: $(ENGINE_DIR)/cts.odb
groute-engine: $(ENGINE_DIR)/groute.odb
route-engine: $(ENGINE_DIR)/route.odb
gds-engine: $(ENGINE_FINAL)/ldpc_engine.gds
final-views-engine: $(ENGINE_FINAL)/views.done

# Clock tree and its repair
$(ENGINE_DIR)/cts.inputs: $(ENGINE_DIR)/placed.odb flow/ldpc_engine/cts.tcl flow/common/clock_report.tcl $(BACKEND_COMMON) $(ENGINE_SDC)
$(ENGINE_DIR)/cts.odb: $(ENGINE_DIR)/cts.inputs
	$(call layout_stage,flow/ldpc_engine/cts.tcl,$(ENGINE_DIR)/cts.log)

# Global routing
$(ENGINE_DIR)/groute.inputs: $(ENGINE_DIR)/cts.odb flow/ldpc_engine/groute.tcl $(BACKEND_COMMON) $(ENGINE_SDC)
$(ENGINE_DIR)/groute.odb: $(ENGINE_DIR)/groute.inputs
	$(call layout_stage,flow/ldpc_engine/groute.tcl,$(ENGINE_DIR)/groute.log)

# Detailed routing, fill, final DEF and netlist
$(ENGINE_DIR)/route.inputs: $(ENGINE_DIR)/groute.odb flow/ldpc_engine/route.tcl $(BACKEND_COMMON) $(ENGINE_SDC)
$(ENGINE_DIR)/route.odb: $(ENGINE_DIR)/route.inputs
	$(call layout_stage,flow/ldpc_engine/route.tcl,$(ENGINE_DIR)/route.log)

# GDS merged from the routed DEF and the cells' layouts, and a picture of it
$(ENGINE_DIR)/gds.inputs: $(ENGINE_DIR)/route.odb flow/common/gds_merge.py flow/ldpc_engine/picture.py
$(ENGINE_FINAL)/ldpc_engine.gds: $(ENGINE_DIR)/gds.inputs
	@echo "gds: merging $(ENGINE_FINAL)/ldpc_engine.def"
	$(PIN_CPUS) $(PYTHON_EXE) flow/common/gds_merge.py --def $(ENGINE_FINAL)/ldpc_engine.def \
	    --tech $(ASAP7)/KLayout/asap7.lyt $(addprefix --lef ,$(ENGINE_GDS_LEF)) $(addprefix --gds ,$(ENGINE_CELL_GDS)) \
	    --allow-empty 'fakeregfile.*' --top ldpc_engine --out $(ENGINE_FINAL)/ldpc_engine.partial.gds > $(ENGINE_DIR)/gds.log 2>&1 || { tail -20 $(ENGINE_DIR)/gds.log; exit 1; }
	mv $(ENGINE_FINAL)/ldpc_engine.partial.gds $@
	$(PIN_CPUS) $(PYTHON_EXE) flow/ldpc_engine/picture.py --gds $@ $(addprefix --lef ,$(ENGINE_GDS_LEF)) --out $(ENGINE_FINAL)/ldpc_engine.png >> $(ENGINE_DIR)/gds.log 2>&1 || { tail -20 $(ENGINE_DIR)/gds.log; exit 1; }
	@grep "^gds:\|^picture:" $(ENGINE_DIR)/gds.log

# Abstract, timing model and parasitics of each corner, each in a session of
# its own, then the clock network checked at each corner
$(ENGINE_DIR)/final_views.inputs: $(ENGINE_DIR)/route.odb flow/ldpc_engine/final_views.tcl flow/ldpc_engine/clock_check.tcl flow/common/clock_report.tcl $(BACKEND_COMMON) $(ENGINE_SDC)
$(ENGINE_FINAL)/views.done: $(ENGINE_DIR)/final_views.inputs
	$(call layout_stage,flow/ldpc_engine/final_views.tcl,$(ENGINE_DIR)/final_views_SS.log,SS)
	$(call layout_stage,flow/ldpc_engine/final_views.tcl,$(ENGINE_DIR)/final_views_TT.log,TT)
	$(call layout_stage,flow/ldpc_engine/final_views.tcl,$(ENGINE_DIR)/final_views_FF.log,FF)
	$(call layout_stage,flow/ldpc_engine/clock_check.tcl,$(ENGINE_DIR)/clock_check_SS.log,SS)
	$(call layout_stage,flow/ldpc_engine/clock_check.tcl,$(ENGINE_DIR)/clock_check_TT.log,TT)
	$(call layout_stage,flow/ldpc_engine/clock_check.tcl,$(ENGINE_DIR)/clock_check_FF.log,FF)
	touch $@
