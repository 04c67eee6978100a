# Netlist checks

THREADS ?= 4
CPUS ?=
PIN_CPUS ?= $(if $(CPUS),taskset -c $(CPUS))
CHECKS_DIR ?= build/checks
ENGINE_DIR ?= build/ldpc_engine
OUTRIGGER_DIR ?= build/outrigger

# Four-state simulation without timing, with {files} and {top} filled in by the scripts
CHECK_SIMULATOR = $(PIN_CPUS) poppy sim -nospecify --threads $(THREADS) --timescale 1ns/1ps -f {files} --top {top}

ENGINE_NETLIST ?= $(ENGINE_DIR)/placed.v
ENGINE_CHAINS ?= $(ENGINE_DIR)/scan_chains.txt
ENGINE_LAYOUT ?= $(ENGINE_DIR)/placed.def
OUTRIGGER_NETLIST ?= $(OUTRIGGER_DIR)/placed.v
OUTRIGGER_CHAINS ?= $(OUTRIGGER_DIR)/scan_chains.txt
OUTRIGGER_LAYOUT ?= $(OUTRIGGER_DIR)/placed.def
ENGINE_MODELS = --model models/fakeregfile_128x64.v
OUTRIGGER_MODELS = --model models/fakeram_256x128.v --model models/fakeregfile_128x64.v

# Partition chains follow the top's own, engine by engine
PARTITIONS = --partition u_engine0 --partition u_engine1 --partition u_engine2 --partition u_engine3

# Power-off runs: the vector cases that each target runs, and the bad inputs that the check must fail on
POWER_OFF_VECTORS ?= basic workload
POWER_OFF = python3 scripts/power_off_check.py $(OUTRIGGER_MODELS) --simulator '$(CHECK_SIMULATOR)'
POWER_OFF_BAD = tests/cases/power_off_bad

# Run the power-off check on each vector case: $(1) design sources, $(2) build folder prefix
define power_off_runs
	$(foreach case,$(POWER_OFF_VECTORS),$(POWER_OFF) --case $(case) $(1) --work $(2)_$(case) &&) true
endef

# Netlist runs keep the record of each case in their folder and run again only when the content of an input
# changes. The input list names the netlists, so netlists of another stage in the same folder are never
# taken for the ones recorded.
POWER_OFF_TOP_DIR ?= $(CHECKS_DIR)/power_off_top
POWER_OFF_TOP_RECORDS = $(foreach case,$(POWER_OFF_VECTORS),$(POWER_OFF_TOP_DIR)_$(case)/record.txt)
POWER_OFF_TOP_INPUTS = $(POWER_OFF_TOP_RECORDS:record.txt=inputs.sha256)
POWER_OFF_SOURCES = $(OUTRIGGER_NETLIST) $(ENGINE_NETLIST) $(filter-out --model,$(OUTRIGGER_MODELS)) rtl/common/ldpc_pkg.sv \
	tests/power/power_off_tb.sv scripts/power_off_check.py scripts/scan_shift.py scripts/xprop_check.py

.PHONY: scan-shift-engine scan-shift-top xprop-rtl xprop-engine xprop-top vt-share-engine vt-share-top \
	power-off-rtl power-off-top power-off-bad-cases netlist-bench-top netlist-bench-bad-cases checks-engine checks-top \
	checks-bad-cases

scan-shift-engine:
	python3 scripts/scan_shift.py --netlist $(ENGINE_NETLIST) --top ldpc_engine --chains $(ENGINE_CHAINS) \
		$(ENGINE_MODELS) --work $(CHECKS_DIR)/scan_engine --simulator '$(CHECK_SIMULATOR)'

scan-shift-top:
	python3 scripts/scan_shift.py --netlist $(OUTRIGGER_NETLIST) --netlist $(ENGINE_NETLIST) --top outrigger \
		--chains $(OUTRIGGER_CHAINS) --partition-chains $(ENGINE_CHAINS) $(PARTITIONS) \
		$(OUTRIGGER_MODELS) --work $(CHECKS_DIR)/scan_top --simulator '$(CHECK_SIMULATOR)'

xprop-rtl:
	python3 scripts/xprop_check.py --bench top --rtl rtl/top/files.f $(OUTRIGGER_MODELS) \
		--work $(CHECKS_DIR)/xprop_rtl_top --simulator '$(CHECK_SIMULATOR)'
	python3 scripts/xprop_check.py --bench engine --rtl rtl/engine/files.f $(ENGINE_MODELS) \
		--work $(CHECKS_DIR)/xprop_rtl_engine --simulator '$(CHECK_SIMULATOR)'

xprop-engine:
	python3 scripts/xprop_check.py --bench engine --netlist $(ENGINE_NETLIST) $(ENGINE_MODELS) \
		--work $(CHECKS_DIR)/xprop_engine --simulator '$(CHECK_SIMULATOR)'

xprop-top:
	python3 scripts/xprop_check.py --bench top --netlist $(OUTRIGGER_NETLIST) --netlist $(ENGINE_NETLIST) \
		$(OUTRIGGER_MODELS) --work $(CHECKS_DIR)/xprop_top --simulator '$(CHECK_SIMULATOR)'

power-off-rtl:
	$(call power_off_runs,--rtl rtl/top/files.f,$(CHECKS_DIR)/power_off_rtl)

power-off-top: $(POWER_OFF_TOP_RECORDS)
	@for record in $^; do echo "power-off-top: $$(sed -n 's/^verdict: //p' $$record) in $$record"; done

$(POWER_OFF_TOP_INPUTS): $(POWER_OFF_TOP_DIR)_%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(POWER_OFF_SOURCES) tests/cases/$*.in.hex tests/cases/$*.exp.hex > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_OFF_TOP_RECORDS): $(POWER_OFF_TOP_DIR)_%/record.txt: $(POWER_OFF_TOP_DIR)_%/inputs.sha256
	$(POWER_OFF) --case $* --netlist $(OUTRIGGER_NETLIST) --netlist $(ENGINE_NETLIST) --work $(@D)
	@test -s $@ || { echo "power-off-top: the check passed but wrote no record $@"; exit 1; }

# Testbench runs on the netlists of both levels, the runs of design.json that use the TAP and the BIST.
# Flops start at random values (-initreg), because the testbench wants every scan_out bit known after reset,
# and in functional mode a chain can end on a flop without reset. Set NETLIST_BENCH_SEED empty to start
# from X.
NETLIST_BENCH_SEED ?= 1
NETLIST_BENCH_SIMULATOR = $(CHECK_SIMULATOR)$(if $(NETLIST_BENCH_SEED), -initreg random:$(NETLIST_BENCH_SEED))
NETLIST_BENCH = python3 scripts/netlist_bench.py $(OUTRIGGER_MODELS) --simulator '$(NETLIST_BENCH_SIMULATOR)'
NETLIST_BENCH_RUNS = --run '+test=jtag' --run '+test=bist' --run '+test=bist_fault +stuck_addr=179 +stuck_bit=101 +stuck_value=0' \
	--run '+test=undecoded' --run '+test=tap_reset'

netlist-bench-top:
	$(NETLIST_BENCH) --netlist $(OUTRIGGER_NETLIST) --netlist $(ENGINE_NETLIST) $(NETLIST_BENCH_RUNS) \
		--work $(CHECKS_DIR)/netlist_bench_top

vt-share-engine:
	python3 scripts/vt_share.py $(ENGINE_LAYOUT)

vt-share-top:
	python3 scripts/vt_share.py $(OUTRIGGER_LAYOUT)

checks-engine: scan-shift-engine xprop-rtl power-off-rtl xprop-engine vt-share-engine
checks-top: scan-shift-top xprop-top power-off-top power-off-bad-cases vt-share-top

# Show that each check fails on its bad inputs, each for the reason given, and passes its good one
BAD_DIR = $(CHECKS_DIR)/bad
BAD_CASES = tests/cases/checks_bad

define expect_failure
	@$(2) > $(BAD_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -E '$(3)' $(BAD_DIR)/$(1).log; then \
		echo "case $(1): failed as expected: $$(grep -m1 -E '$(3)' $(BAD_DIR)/$(1).log)"; \
	else \
		echo "case $(1): exit $$status, expected a failure matching '$(3)' (log $(BAD_DIR)/$(1).log)"; \
		echo $(1) >> $(BAD_DIR)/unexpected; \
	fi
endef

define expect_pass
	@$(2) > $(BAD_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "case $(1): passed as expected: $$(tail -n 2 $(BAD_DIR)/$(1).log | head -n 1)"; \
	else echo "case $(1): exit $$status, expected a pass (log $(BAD_DIR)/$(1).log)"; echo $(1) >> $(BAD_DIR)/unexpected; fi
endef

define case_verdict
	@if [ -f $(BAD_DIR)/unexpected ]; then echo "$(1): $$(wc -l < $(BAD_DIR)/unexpected) case(s) did not end as expected"; exit 1; fi
	@echo "$(1): every case ended as expected"
endef

SMALL_SCAN = python3 scripts/scan_shift.py --netlist $(BAD_CASES)/scan_small.v --top scan_small --simulator '$(CHECK_SIMULATOR)'
ENGINE_SCAN = python3 scripts/scan_shift.py --top ldpc_engine $(ENGINE_MODELS) --simulator '$(CHECK_SIMULATOR)'

.PHONY: checks-bad-cases-committed checks-bad-cases-engine

checks-bad-cases: checks-bad-cases-committed checks-bad-cases-engine netlist-bench-bad-cases

# Cases on committed inputs and the RTL, which need no layout
checks-bad-cases-committed: BAD_DIR = $(CHECKS_DIR)/bad/committed
checks-bad-cases-committed:
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	python3 $(BAD_CASES)/make_cases.py --out $(BAD_DIR)
	python3 $(POWER_OFF_BAD)/make_cases.py --out $(BAD_DIR)
	$(call expect_pass,scan_small_good,$(SMALL_SCAN) --chains $(BAD_CASES)/scan_small_good.txt --work $(BAD_DIR)/scan_small_good)
	$(call expect_pass,scan_small_top,python3 scripts/scan_shift.py --netlist $(BAD_CASES)/scan_small_top.v \
		--netlist $(BAD_CASES)/scan_small.v --top scan_small_top --chains $(BAD_CASES)/scan_small_top.txt \
		--partition-chains $(BAD_CASES)/scan_small_good.txt --partition u_part0 --partition u_part1 \
		--work $(BAD_DIR)/scan_small_top --simulator '$(CHECK_SIMULATOR)')
	$(call expect_failure,scan_small_short,$(SMALL_SCAN) --chains $(BAD_CASES)/scan_small_short.txt \
		--work $(BAD_DIR)/scan_small_short,chain 1 FAIL in the netlist: flop 2 of the list is b_reg3)
	$(call expect_failure,scan_small_short_shift,$(SMALL_SCAN) --chains $(BAD_CASES)/scan_small_short.txt --no-trace \
		--work $(BAD_DIR)/scan_small_short_shift,chain 1 FAIL.*came back after 4 cycles)
	$(call expect_failure,scan_unparsed_line,$(SMALL_SCAN) --chains $(BAD_CASES)/scan_small_unparsed.txt \
		--work $(BAD_DIR)/scan_unparsed_line,unparsed line: 1 b_reg2 b_reg3)
	$(call expect_failure,scan_missing_list,$(SMALL_SCAN) --chains $(BAD_DIR)/no_such_list.txt \
		--work $(BAD_DIR)/scan_missing_list,chain list .* is missing)
	$(call expect_failure,scan_simulator_crash,python3 scripts/scan_shift.py --netlist $(BAD_CASES)/scan_small.v \
		--top scan_small --chains $(BAD_CASES)/scan_small_good.txt --work $(BAD_DIR)/scan_simulator_crash \
		--simulator 'false {files} {top}',simulator exited with 1)
	$(call expect_failure,xprop_missing_reset,python3 scripts/xprop_check.py --bench top --rtl rtl/top/files.f \
		$(OUTRIGGER_MODELS) --substitute rtl/top/egress.sv=$(BAD_DIR)/egress.sv --work $(BAD_DIR)/xprop_missing_reset \
		--simulator '$(CHECK_SIMULATOR)',FAIL m_axis_tlast is x)
	$(call expect_failure,xprop_simulator_crash,python3 scripts/xprop_check.py --bench engine --rtl rtl/engine/files.f \
		$(ENGINE_MODELS) --work $(BAD_DIR)/xprop_simulator_crash --simulator 'false {files} {top}',simulator exited with 1)
	$(call expect_failure,power_off_rtl_open_clamp,$(POWER_OFF) --rtl rtl/top/files.f \
		--substitute rtl/top/outrigger.sv=$(BAD_DIR)/outrigger.sv --work $(BAD_DIR)/power_off_rtl_open_clamp,FAIL m_axis_tvalid is X)
	$(call expect_failure,power_off_no_verdict,$(POWER_OFF) --rtl rtl/top/files.f --work $(BAD_DIR)/power_off_no_verdict \
		--simulator 'true {files} {top}',bench did not reach its end)
	$(call expect_failure,vt_slvt_heavy,python3 scripts/vt_share.py $(BAD_CASES)/vt_slvt_heavy.v,SLVT share 30.0% is over)
	$(call expect_failure,vt_component_count,python3 scripts/vt_share.py $(BAD_CASES)/vt_component_count.def,declares 4 components)
	$(call case_verdict,checks-bad-cases-committed)

# Cases made from the partition's placed netlist and chain list, which must come from the same run
checks-bad-cases-engine: BAD_DIR = $(CHECKS_DIR)/bad/engine
checks-bad-cases-engine:
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	python3 $(BAD_CASES)/make_cases.py --chains $(ENGINE_CHAINS) --netlist $(ENGINE_NETLIST) --out $(BAD_DIR)
	$(call expect_failure,scan_short_chain,$(ENGINE_SCAN) --netlist $(ENGINE_NETLIST) --chains $(BAD_DIR)/scan_short_chain.txt \
		--work $(BAD_DIR)/scan_short_chain,chain 3 FAIL in the netlist: flop [0-9]+ of the list)
	$(call expect_failure,scan_short_chain_shift,$(ENGINE_SCAN) --netlist $(ENGINE_NETLIST) \
		--chains $(BAD_DIR)/scan_short_chain.txt --work $(BAD_DIR)/scan_short_chain_shift --no-trace,chain 3 FAIL.*came back after)
	$(call expect_failure,scan_swapped_chains,$(ENGINE_SCAN) --netlist $(ENGINE_NETLIST) \
		--chains $(BAD_DIR)/scan_swapped_chains.txt --work $(BAD_DIR)/scan_swapped_chains,chain 1 FAIL in the netlist: flop 0 of the list)
	$(call expect_failure,scan_broken_chain,$(ENGINE_SCAN) --netlist $(BAD_DIR)/scan_broken_chain.v --chains $(ENGINE_CHAINS) \
		--work $(BAD_DIR)/scan_broken_chain,chain 5 FAIL in the netlist: .* to no scan input)
	$(call expect_failure,scan_broken_chain_shift,$(ENGINE_SCAN) --netlist $(BAD_DIR)/scan_broken_chain.v --chains $(ENGINE_CHAINS) \
		--work $(BAD_DIR)/scan_broken_chain_shift --no-trace,chain 5 FAIL.*never came back)
	$(call expect_failure,scan_open_input_shift,$(ENGINE_SCAN) --netlist $(BAD_DIR)/scan_open_input.v --chains $(ENGINE_CHAINS) \
		--work $(BAD_DIR)/scan_open_input_shift --no-trace,chain 7 FAIL.*[(][1-9][0-9]* unknown[)])
	$(call expect_failure,xprop_open_input,python3 scripts/xprop_check.py --bench engine --netlist $(BAD_DIR)/xprop_open_input.v \
		$(ENGINE_MODELS) --work $(BAD_DIR)/xprop_open_input --simulator '$(CHECK_SIMULATOR)',FAIL st_idle is x)
	$(call case_verdict,checks-bad-cases-engine)

# Case made from the top's netlist, with one clamp gate of engine 0 a buffer
power-off-bad-cases: BAD_DIR = $(CHECKS_DIR)/bad/power_off
power-off-bad-cases:
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	python3 $(POWER_OFF_BAD)/make_cases.py --netlist $(OUTRIGGER_NETLIST) --out $(BAD_DIR)
	$(call expect_failure,power_off_open_clamp,$(POWER_OFF) --netlist $(BAD_DIR)/power_off_open_clamp.v \
		--netlist $(ENGINE_NETLIST) --work $(BAD_DIR)/power_off_open_clamp,FAIL m_axis_tvalid is X)
	$(call case_verdict,power-off-bad-cases)

# Cases of the netlist bench check on the top's synthesized netlist, which CI makes, and the partition's
# netlist. The bad copy has the input of the cell that drives tdo tied low.
NETLIST_BENCH_BAD = tests/cases/netlist_bench_bad
NETLIST_BENCH_BAD_TOP ?= $(OUTRIGGER_DIR)/synth/outrigger.v
NETLIST_BENCH_JTAG = $(NETLIST_BENCH) --netlist $(ENGINE_NETLIST) --run '+test=jtag'

netlist-bench-bad-cases: BAD_DIR = $(CHECKS_DIR)/bad/netlist_bench
netlist-bench-bad-cases: $(NETLIST_BENCH_BAD_TOP)
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	python3 $(NETLIST_BENCH_BAD)/make_cases.py --netlist $(NETLIST_BENCH_BAD_TOP) --out $(BAD_DIR)
	$(call expect_pass,netlist_bench_good,$(NETLIST_BENCH_JTAG) --netlist $(NETLIST_BENCH_BAD_TOP) \
		--work $(BAD_DIR)/netlist_bench_good)
	$(call expect_failure,netlist_bench_tied_tdo,$(NETLIST_BENCH_JTAG) --netlist $(BAD_DIR)/netlist_bench_tied_tdo.v \
		--work $(BAD_DIR)/netlist_bench_tied_tdo,FAIL .*the first: .* ERROR after trst_n: IDCODE [0f]{8})
	$(call expect_failure,netlist_bench_no_verdict,$(NETLIST_BENCH_JTAG) --netlist $(NETLIST_BENCH_BAD_TOP) \
		--work $(BAD_DIR)/netlist_bench_no_verdict --simulator 'true {files} {top}',the bench ended without a verdict)
	$(call expect_failure,netlist_bench_simulator_crash,$(NETLIST_BENCH_JTAG) --netlist $(NETLIST_BENCH_BAD_TOP) \
		--work $(BAD_DIR)/netlist_bench_simulator_crash --simulator 'false {files} {top}',the simulator exited with 1)
	$(call expect_failure,netlist_bench_timeout,$(NETLIST_BENCH_JTAG) --netlist $(NETLIST_BENCH_BAD_TOP) \
		--work $(BAD_DIR)/netlist_bench_timeout --simulator 'sh -c "sleep 60" {files} {top}' --timeout 2,the simulation ran over 2 s)
	$(call case_verdict,netlist-bench-bad-cases)
