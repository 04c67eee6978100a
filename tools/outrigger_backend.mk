# Top back end: clock tree, routing, GDS

ENGINE_VIEWS ?= $(ENGINE_DIR)/final
OUTRIGGER_FINAL = $(OUTRIGGER_DIR)/final
PYTHON_EXE ?= python3
TOP_ASAP7 = $(FLOW_HOME)/platforms/asap7
TOP_LEF = $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TOP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_ASAP7)/lef/fakeram_256x128.lef $(TOP_ASAP7)/lef/fakeregfile_128x64.lef $(TOP_ENGINE_LEF)
TOP_CELL_GDS = $(foreach vt,L R SL,$(TOP_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ENGINE_VIEWS)/ldpc_engine.gds
TOP_BACKEND_COMMON = flow/common/platform.tcl flow/common/checks.tcl flow/outrigger/settings.tcl flow/outrigger/scenes.tcl \
	$(OUTRIGGER_SDCS) $(TOP_ENGINE_LEF) $(ENGINE_VIEWS)/ldpc_engine_SS.lib $(ENGINE_VIEWS)/ldpc_engine_FF.lib

# Run one top back-end stage: $(1) stage name
define outrigger_backend_stage
	@echo "layout: outrigger $(1)"
	@$(TOP_LAYOUT_ENV) ENGINE_VIEWS=$(ENGINE_VIEWS) $(LAYOUT) flow/outrigger/$(1).tcl > $(OUTRIGGER_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E "^(CHECK|timing:|route:|final:|eco:)" $(OUTRIGGER_DIR)/$(1).log; \
	if [ $$status -ne 0 ]; then grep -v -E "^(CHECK|timing:|route:|final:|eco:)" $(OUTRIGGER_DIR)/$(1).log | tail -20; exit $$status; fi
endef

.PHONY: outrigger-cts outrigger-groute outrigger-route outrigger-eco outrigger-final outrigger-gds

$(OUTRIGGER_DIR)/cts.odb: $(OUTRIGGER_DIR)/placed.odb flow/outrigger/cts.tcl flow/common/clock_report.tcl $(TOP_BACKEND_COMMON)
	$(call outrigger_backend_stage,cts)

$(OUTRIGGER_DIR)/groute.odb: $(OUTRIGGER_DIR)/cts.odb flow/outrigger/groute.tcl flow/common/clock_report.tcl $(TOP_BACKEND_COMMON)
	$(call outrigger_backend_stage,groute)

$(OUTRIGGER_DIR)/route.odb: $(OUTRIGGER_DIR)/groute.odb flow/outrigger/route.tcl $(TOP_BACKEND_COMMON)
	$(call outrigger_backend_stage,route)

# Two repair rounds on the routed layout, the second at wider margins, with
# clock delays on the registers and SLVT on the paths that it leaves under 25 ps
ECO_FIRST_MARGINS = ECO_SETUP_MARGIN=3 ECO_HOLD_MARGIN=6
ECO_SECOND_MARGINS = ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=12 \
	ECO_SKEW_MARGIN=25 ECO_SKEW_HOLD=12 ECO_SKEW_SETUP=60 ECO_VT_MARGIN=25

$(OUTRIGGER_DIR)/eco1.odb: $(OUTRIGGER_DIR)/route.odb flow/outrigger/eco.tcl flow/common/clock_report.tcl $(TOP_BACKEND_COMMON)
	@echo "layout: outrigger eco round 1"
	@$(TOP_LAYOUT_ENV) ENGINE_VIEWS=$(ENGINE_VIEWS) ECO_INPUT=route ECO_OUTPUT=eco1 $(ECO_FIRST_MARGINS) $(LAYOUT) flow/outrigger/eco.tcl > $(OUTRIGGER_DIR)/eco1.log 2>&1; status=$$?; \
	grep -E "^(CHECK|timing:|eco:)" $(OUTRIGGER_DIR)/eco1.log; \
	if [ $$status -ne 0 ]; then grep -v -E "^(CHECK|timing:|eco:)" $(OUTRIGGER_DIR)/eco1.log | tail -20; exit $$status; fi

$(OUTRIGGER_DIR)/eco.odb: $(OUTRIGGER_DIR)/eco1.odb flow/outrigger/eco.tcl flow/common/clock_report.tcl $(TOP_BACKEND_COMMON)
	@echo "layout: outrigger eco round 2"
	@$(TOP_LAYOUT_ENV) ENGINE_VIEWS=$(ENGINE_VIEWS) ECO_INPUT=eco1 ECO_OUTPUT=eco $(ECO_SECOND_MARGINS) $(LAYOUT) flow/outrigger/eco.tcl > $(OUTRIGGER_DIR)/eco.log 2>&1; status=$$?; \
	grep -E "^(CHECK|timing:|eco:)" $(OUTRIGGER_DIR)/eco.log; \
	if [ $$status -ne 0 ]; then grep -v -E "^(CHECK|timing:|eco:)" $(OUTRIGGER_DIR)/eco.log | tail -20; exit $$status; fi

$(OUTRIGGER_FINAL)/outrigger.def: $(OUTRIGGER_DIR)/eco.odb flow/outrigger/final.tcl flow/common/clock_report.tcl $(TOP_BACKEND_COMMON)
	$(call outrigger_backend_stage,final)

# Merge the routed DEF with the cells' and partition's layouts, then draw it.
# The kit's FIFO macros have no layout and stay empty.
$(OUTRIGGER_FINAL)/outrigger.gds: $(OUTRIGGER_FINAL)/outrigger.def flow/common/gds_merge.py flow/ldpc_engine/picture.py
	@echo "gds: merging $(OUTRIGGER_FINAL)/outrigger.def"
	$(PIN_CPUS) $(PYTHON_EXE) flow/common/gds_merge.py --def $(OUTRIGGER_FINAL)/outrigger.def \
	    --tech $(TOP_ASAP7)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_LEF)) $(addprefix --gds ,$(TOP_CELL_GDS)) \
	    --allow-empty 'fake.*' --top outrigger --out $(OUTRIGGER_FINAL)/outrigger.partial.gds > $(OUTRIGGER_DIR)/gds.log 2>&1 || { tail -20 $(OUTRIGGER_DIR)/gds.log; exit 1; }
	mv $(OUTRIGGER_FINAL)/outrigger.partial.gds $@
	$(PIN_CPUS) $(PYTHON_EXE) flow/ldpc_engine/picture.py --gds $@ $(addprefix --lef ,$(TOP_LEF)) --show 20,30,40,50,60,70 --power 80,90 --out $(OUTRIGGER_FINAL)/outrigger.png >> $(OUTRIGGER_DIR)/gds.log 2>&1 || { tail -20 $(OUTRIGGER_DIR)/gds.log; exit 1; }
	@grep "^gds:\|^picture:" $(OUTRIGGER_DIR)/gds.log

outrigger-cts: $(OUTRIGGER_DIR)/cts.odb
outrigger-groute: $(OUTRIGGER_DIR)/groute.odb
outrigger-route: $(OUTRIGGER_DIR)/route.odb
outrigger-eco: $(OUTRIGGER_DIR)/eco.odb
outrigger-final: $(OUTRIGGER_FINAL)/outrigger.def
outrigger-gds: $(OUTRIGGER_FINAL)/outrigger.gds

# Abstract, timing model and parasitics of each corner, each in a session of its own
$(OUTRIGGER_FINAL)/views.done: $(OUTRIGGER_FINAL)/outrigger.def flow/outrigger/views.tcl flow/constraints/outrigger_views.sdc \
		$(TOP_BACKEND_COMMON) $(ENGINE_VIEWS)/ldpc_engine_TT.lib
	@for corner in SS TT FF; do \
		echo "layout: outrigger views $$corner"; \
		$(TOP_LAYOUT_ENV) ENGINE_VIEWS=$(ENGINE_VIEWS) VIEW_CORNER=$$corner $(LAYOUT) flow/outrigger/views.tcl \
			> $(OUTRIGGER_DIR)/views_$$corner.log 2>&1 || { tail -20 $(OUTRIGGER_DIR)/views_$$corner.log; exit 1; }; \
		grep -E "^(CHECK|views:)" $(OUTRIGGER_DIR)/views_$$corner.log; \
	done
	touch $@

.PHONY: outrigger-views
outrigger-views: $(OUTRIGGER_FINAL)/views.done
