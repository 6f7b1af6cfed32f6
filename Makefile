BUILD ?= build

# A check that fails leaves no result behind, so the next run checks again
.DELETE_ON_ERROR:

RTL_DIRS := rtl rtl/cdc

# OUT-OF-CONTEXT TIMING OF ONE UNIT
UNIT ?= hirta_top
FREQ ?= 111
SEED ?= 1

.PHONY: ooc
ooc: $(BUILD)/ooc/$(UNIT)/route.json

$(BUILD)/ooc/$(UNIT)/synth.json: $(wildcard rtl/*.v rtl/cdc/*.v) scripts/ooc_synth.tcl
	mkdir -p $(@D)
	cd $(@D) && UNIT=$(UNIT) ROOT=$(CURDIR) yosys -q -l synth.log -c $(CURDIR)/scripts/ooc_synth.tcl

$(BUILD)/ooc/$(UNIT)/route.json: $(BUILD)/ooc/$(UNIT)/synth.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
		--placer static --freq $(FREQ) --seed $(SEED) --timing-allow-fail \
		--json $< --write $@ --report $(@D)/report.json -l $(@D)/pnr.log > /dev/null 2>&1

# FULL IMAGE
RTL_FILES := $(sort $(wildcard rtl/*.v rtl/cdc/*.v))
LPF := constraints/hirta.lpf
SEEDS ?= 1 2 3 4
PNR_FLAGS := --85k --package CABGA381 --speed 8 --placer static --detailed-timing-report
ifeq ($(ALLOW_FAIL),1)
PNR_FLAGS += --timing-allow-fail
endif

# REGIONS=1 adds the placement regions and keeps its runs apart
REGION_FILE := constraints/regions.py
ifeq ($(REGIONS),1)
PNR_DIR := $(BUILD)/full-regions
PNR_FLAGS += --pre-place $(REGION_FILE)
REGION_STAMP := $(PNR_DIR)/regions.stamp
else
PNR_DIR := $(BUILD)/full
endif

.PHONY: FORCE full release
.SECONDARY:
FORCE:

$(BUILD)/full/rtl.stamp: FORCE
	@scripts/content_stamp.sh $@ $(RTL_FILES) scripts/synth_full.tcl

$(BUILD)/full/lpf.stamp: FORCE
	@scripts/content_stamp.sh $@ $(LPF)

$(BUILD)/full-regions/regions.stamp: FORCE
	@scripts/content_stamp.sh $@ $(REGION_FILE)

$(BUILD)/full/hirta.json: $(BUILD)/full/rtl.stamp
	cd $(@D) && ROOT=$(CURDIR) yosys -q -l synth.log -c $(CURDIR)/scripts/synth_full.tcl

$(PNR_DIR)/seed%/route.json: $(BUILD)/full/hirta.json $(BUILD)/full/lpf.stamp $(REGION_STAMP)
	mkdir -p $(@D)
	nextpnr-ecp5 $(PNR_FLAGS) --seed $* --lpf $(LPF) --json $< \
		--write $@ --textcfg $(@D)/hirta.config --report $(@D)/report.json --sdf $(@D)/hirta.sdf \
		-l $(@D)/pnr.log > /dev/null 2>&1 || { tail -20 $(@D)/pnr.log; exit 1; }

# pins.rst, section Configuration, states what these flags put in the bitstream
ECPPACK_FLAGS := --compress

$(PNR_DIR)/seed%/hirta.bit: $(PNR_DIR)/seed%/route.json
	ecppack $(ECPPACK_FLAGS) $(@D)/hirta.config $@

$(PNR_DIR)/seed%/bitstream.md: $(PNR_DIR)/seed%/hirta.bit scripts/check_bitstream.py
	python3 scripts/check_bitstream.py $< --out $@

$(PNR_DIR)/seed%/crossings.md: $(PNR_DIR)/seed%/route.json scripts/check_crossings.py
	python3 scripts/check_crossings.py $(@D)/report.json $(@D)/pnr.log --out $@

$(PNR_DIR)/seed%/hold.md: $(PNR_DIR)/seed%/route.json scripts/check_hold.py
	python3 scripts/check_hold.py $(@D)/report.json --out $@

$(PNR_DIR)/seed%/placement.png: $(PNR_DIR)/seed%/route.json scripts/placement_png.py
	python3 scripts/placement_png.py $< $@ > $(@D)/placement.txt

# I/O registers that the interface budgets place in the I/O cells, from the RTL
$(BUILD)/full/io_registers.json: $(BUILD)/full/rtl.stamp scripts/io_registers.tcl
	cd $(@D) && ROOT=$(CURDIR) yosys -q -l io_registers.log -c $(CURDIR)/scripts/io_registers.tcl

$(PNR_DIR)/seed%/io_cells.md: $(PNR_DIR)/seed%/route.json $(BUILD)/full/io_registers.json scripts/check_io_cells.py
	python3 scripts/check_io_cells.py $(BUILD)/full/io_registers.json $< --out $@

.PHONY: io-cells
io-cells: $(PNR_DIR)/seed$(SEED)/io_cells.md

# Ten worst endpoints of each clock, from the routed delays
$(PNR_DIR)/seed%/top_paths.md: $(PNR_DIR)/seed%/route.json scripts/top_paths.py
	python3 scripts/top_paths.py $(@D) --out $@ > /dev/null

# Routed delays of the QSPI pads, for qspi_budget.rst
$(PNR_DIR)/seed%/qspi_delays.md: $(PNR_DIR)/seed%/route.json scripts/qspi_delays.py
	python3 scripts/qspi_delays.py $(@D)/hirta.sdf --out $@

$(PNR_DIR)/seed%/floorplan.md: $(PNR_DIR)/seed%/route.json scripts/unit_placement.py scripts/worst_paths.py
	python3 scripts/unit_placement.py $< --lpf $(LPF) --title "Units, seed $*" --out $(@D)/units.md > /dev/null
	python3 scripts/worst_paths.py $(@D) --out $(@D)/paths.md > /dev/null
	cat $(@D)/units.md $(@D)/paths.md > $@

full: $(PNR_DIR)/seed$(SEED)/bitstream.md $(PNR_DIR)/seed$(SEED)/crossings.md $(PNR_DIR)/seed$(SEED)/hold.md \
	$(PNR_DIR)/seed$(SEED)/io_cells.md $(PNR_DIR)/seed$(SEED)/placement.png $(PNR_DIR)/seed$(SEED)/floorplan.md \
	$(PNR_DIR)/seed$(SEED)/top_paths.md $(PNR_DIR)/seed$(SEED)/qspi_delays.md

release: $(foreach s,$(SEEDS),$(PNR_DIR)/seed$(s)/bitstream.md $(PNR_DIR)/seed$(s)/crossings.md \
	$(PNR_DIR)/seed$(s)/hold.md $(PNR_DIR)/seed$(s)/io_cells.md $(PNR_DIR)/seed$(s)/floorplan.md \
	$(PNR_DIR)/seed$(s)/top_paths.md $(PNR_DIR)/seed$(s)/qspi_delays.md)

# Floorplan tables of each seed in SEEDS
.PHONY: floorplan
floorplan: $(foreach s,$(SEEDS),$(PNR_DIR)/seed$(s)/floorplan.md)

# TOP-LEVEL TESTBENCH
TB_SOURCES = $(sort $(wildcard tb/sim/*.cpp tb/proto/*.cpp refmodel/*.cpp))
TB_HEADERS = $(sort $(wildcard tb/sim/*.h tb/proto/*.h refmodel/*.h))
TB_CELLS = $(sort $(wildcard tb/cells/*.v))
TB_CONFIG := tb/sim/bench.vlt
VERILATOR_FLAGS := --cc --exe --build -j 0 --timing -O2 --x-assign unique --x-initial unique \
	--pins-inout-enables -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module hirta_top \
	-y rtl -y rtl/cdc -y tb/cells $(TB_CONFIG)
TB_CFLAGS := -O2 -std=c++17 -I$(CURDIR)/tb/sim -I$(CURDIR)/tb/proto -I$(CURDIR)/refmodel
ifeq ($(TRACE),1)
VERILATOR_FLAGS += --trace-fst
TB_CFLAGS += -DHIRTA_TRACE
endif
TB_BIN := $(BUILD)/tb/Vhirta_top

.PHONY: tb sim smoke smoke-fast
$(BUILD)/tb/inputs.stamp: FORCE
	@scripts/content_stamp.sh $@ $(RTL_FILES) $(TB_CELLS) $(TB_CONFIG) $(TB_SOURCES) $(TB_HEADERS) Makefile

$(TB_BIN): $(BUILD)/tb/inputs.stamp
	rm -rf $(BUILD)/tb/obj
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/tb/obj -CFLAGS "$(TB_CFLAGS)" \
		rtl/hirta_top.v $(addprefix $(CURDIR)/,$(TB_SOURCES)) -o $(CURDIR)/$@ > $(BUILD)/tb/build.log 2>&1 \
		|| { tail -30 $(BUILD)/tb/build.log; exit 1; }

tb: $(TB_BIN)

sim: $(TB_BIN)
	$(TB_BIN) $(SIM_ARGS)

# A failing case listed in tests/known_misses.txt is reported, not fatal;
# a listed case that passes must come off the list.
# The cases run side by side, each in its own process, and the log keeps
# the order of the case list.
CASE_JOBS ?= 6

smoke: $(TB_BIN)
	-python3 scripts/run_cases.py $(TB_BIN) --smoke --jobs $(CASE_JOBS) > $(BUILD)/tb/smoke.log 2>&1
	python3 scripts/smoke_verdict.py $(BUILD)/tb/smoke.log tests/known_misses.txt

# PROTOCOL MODELS (outside CI)
.PHONY: model
model:
	$(MAKE) -C murphi BUILD=$(abspath $(BUILD))/murphi

# CHECKS
LINT_FLAGS := --lint-only -Wall --timing -Wno-TIMESCALEMOD --top-module hirta_top -y rtl -y rtl/cdc -y tb/cells

.PHONY: lint pins refmodel-test units pack planted planted-check test

lint:
	verilator $(LINT_FLAGS) rtl/hirta_top.v

# The empty device packed with the release flags must pass, and packed with
# a quad read mode must fail, so the bitstream check is seen to work.
pins:
	python3 scripts/check_pins.py $(LPF)
	python3 scripts/gen_lpf.py --check --out $(LPF)
	mkdir -p $(BUILD)/pins
	printf '.device LFE5U-85F\n' > $(BUILD)/pins/empty.config
	ecppack $(ECPPACK_FLAGS) $(BUILD)/pins/empty.config $(BUILD)/pins/empty.bit
	python3 scripts/check_bitstream.py $(BUILD)/pins/empty.bit
	ecppack $(ECPPACK_FLAGS) --spimode qspi $(BUILD)/pins/empty.config $(BUILD)/pins/quad.bit
	! python3 scripts/check_bitstream.py $(BUILD)/pins/quad.bit

refmodel-test:
	$(MAKE) -C refmodel BUILD=$(abspath $(BUILD))/refmodel test nea2-corrupt

# UNIT TESTBENCHES
# REPORT_PARSER and BEARER_META run a testbench on another copy of the unit.
REPORT_PARSER ?= rtl/report_parser.v
BEARER_META ?= rtl/bearer_meta.v
UNIT_FLAGS := -g2012 -Wall -Wno-timescale

units:
	mkdir -p $(BUILD)/units
	iverilog $(UNIT_FLAGS) -s tb_report_parser_counts -o $(BUILD)/units/report_parser_counts.vvp \
		tb/units/tb_report_parser_counts.v $(REPORT_PARSER) rtl/punt_tap.v
	vvp -n $(BUILD)/units/report_parser_counts.vvp > $(BUILD)/units/report_parser_counts.log 2>&1; status=$$?; \
		cat $(BUILD)/units/report_parser_counts.log; \
		[ $$status -eq 0 ] && grep -q "^report_parser_counts: PASS" $(BUILD)/units/report_parser_counts.log
	iverilog $(UNIT_FLAGS) -s tb_meta_abort -o $(BUILD)/units/meta_abort.vvp \
		tb/units/tb_meta_abort.v $(BEARER_META) rtl/bearer_trim.v rtl/bearer_tickets.v rtl/bearer_freemap.v
	vvp -n $(BUILD)/units/meta_abort.vvp > $(BUILD)/units/meta_abort.log 2>&1; status=$$?; \
		tail -20 $(BUILD)/units/meta_abort.log; \
		[ $$status -eq 0 ] && grep -q "^meta_abort: PASS" $(BUILD)/units/meta_abort.log

pack: $(BUILD)/full/hirta.json $(BUILD)/full/lpf.stamp
	! grep -E "Driver-driver conflict|conflicting drivers|Latch inferred" $(BUILD)/full/synth.log
	nextpnr-ecp5 $(PNR_FLAGS) --pack-only --lpf $(LPF) --json $< -l $(BUILD)/full/pack.log > /dev/null 2>&1 \
		|| { tail -20 $(BUILD)/full/pack.log; exit 1; }
	grep -E "Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL):" $(BUILD)/full/pack.log

# Each planted bug runs in a copy of the tree; the checks below must fail on it.
# The unchanged copy runs its smoke cases side by side, because all of them
# must pass there, while a planted bug stops at the first failing case.
PLANTED_SMOKE ?= smoke-fast
planted-check: lint pins $(PLANTED_SMOKE)

planted:
	python3 scripts/planted_bugs.py run --check "$(MAKE) --no-print-directory planted-check BUILD=build" \
		--baseline-check "$(MAKE) --no-print-directory planted-check PLANTED_SMOKE=smoke BUILD=build"

test:
	BUILD=$(BUILD) scripts/run_tests.sh

smoke-fast: $(TB_BIN)
	-$(TB_BIN) --smoke --fail-fast --known tests/known_misses.txt > $(BUILD)/tb/smoke-fast.log 2>&1
	python3 scripts/smoke_verdict.py $(BUILD)/tb/smoke-fast.log tests/known_misses.txt

# RELEASE CHECKS (outside CI)
include tb/fourstate/fourstate.mk
include tb/netlist/netlist.mk
include tb/rate/rate.mk

# EVERY RESULT OF A RELEASE (outside CI)
# Runs from committed files into an empty build folder; a few hours.
.PHONY: results
results: release rates coverage fourstate netlist-smoke model
