# Tool commands for the flow

THREADS ?= 4
CPUS ?=
PIN_CPUS = $(if $(CPUS),taskset -c $(CPUS))
SYNTHESIS = $(PIN_CPUS) gatesyn
LAYOUT = $(PIN_CPUS) laypnr -exit
EQUIVALENCE = $(PIN_CPUS) eqcheck
EQUIVALENCE_WALL ?= 1800
ENGINE_SYNTH_SCRIPTS = tools/synth_engine.tcl tools/synth_common.tcl
LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
comma = ,
space = $(empty) $(empty)
ENGINE_NETLIST_LIBS = $(foreach vt,LVT RVT SLVT,$(LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(LIBERTY)/asap7sc7p5t_$(group).lib.gz)) $(LIBERTY)/fakeregfile_128x64.lib
ENGINE_REF_LIBS = --lib $(LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --lib $(LIBERTY)/fakeregfile_128x64.lib

# Run synthesis of the partition: $(1) output folder, $(2) file list
define synthesize_engine
	rm -rf $(1)/stages && mkdir -p $(1)
	@echo "synthesis: ldpc_engine into $(1)"
	$(SYNTHESIS) tools/synth_engine.tcl $(1) $(2) $(THREADS) > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042|PROOF-001" $(1)/synth.log || true
endef

# Run one layout stage: $(1) script, $(2) log, $(3) corner of a view, $(4) more settings
define layout_stage
	@echo "layout: $(1) $(3)"
	ENGINE_DIR=$(ENGINE_DIR) THREADS=$(THREADS) VIEW_CORNER=$(3) $(4) $(LAYOUT) $(1) > $(2) 2>&1; status=$$?; \
	grep -E "^(CHECK|(floorplan|scan|place|timing|pdn|views|proof|spares):)" $(2); \
	if [ $$status -ne 0 ]; then grep -v -E "^(CHECK|(floorplan|scan|place|timing|pdn|views|proof|spares):)" $(2) | tail -20; exit $$status; fi
endef

# Write the reference of the RTL for equivalence: $(1) folder, $(2) file list
define equivalence_reference
	mkdir -p $(1)/in
	$(SYNTHESIS) ref --top ldpc_engine $(ENGINE_REF_LIBS) --remove-port scan_out -o $(1)/in/reference.v $$(grep -v -E '^[[:space:]]*(#|//|$$)' $(2)) > $(1)/reference.log 2>&1 || { tail -30 $(1)/reference.log; exit 1; }
endef

# Write the job of the proof, with scan held off: $(1) folder holding in/
define equivalence_job
	cp -r $(dir $(1))synth/stages $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'ldpc_engine'"; \
	  echo "verilog_design2_top: 'ldpc_engine'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(ENGINE_NETLIST_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL)"; } > $(1)/job.yaml
endef

# Prove the netlist equal to the RTL: $(1) folder holding in/ and the job
define equivalence_check
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; status=$$?; tail -15 check.log; exit $$status
endef

# Cells by unit of both levels, with the hierarchy kept for the count only
COUNTS_DIR ?= build/counts

.PHONY: unit-counts
unit-counts:
	mkdir -p $(COUNTS_DIR)
	$(SYNTHESIS) tools/cell_counts.tcl ldpc_engine $(COUNTS_DIR)/ldpc_engine.rpt $(ENGINE_FILES) $(THREADS) > $(COUNTS_DIR)/ldpc_engine.log 2>&1 || { tail -20 $(COUNTS_DIR)/ldpc_engine.log; exit 1; }
	python3 flow/outrigger/partition_abstract.py $(COUNTS_DIR)/partition > /dev/null
	$(SYNTHESIS) tools/cell_counts.tcl outrigger $(COUNTS_DIR)/outrigger.rpt rtl/top/files.f $(THREADS) $(COUNTS_DIR)/partition/ldpc_engine.lib > $(COUNTS_DIR)/outrigger.log 2>&1 || { tail -20 $(COUNTS_DIR)/outrigger.log; exit 1; }
	python3 scripts/unit_counts.py $(COUNTS_DIR)/ldpc_engine.rpt --top ldpc_engine
	python3 scripts/unit_counts.py $(COUNTS_DIR)/outrigger.rpt --top outrigger
