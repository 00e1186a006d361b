# Build, check and close the OTDR timing head.
SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
JOBS ?= 4
BUILD := build
DEVICE := --85k --package CABGA381 --speed 8
LPF := constraints/otdr.lpf
SEEDS := 1 2 3 4
STAMP := scripts/content_stamp.sh

list = $(shell sed -e 's/\#.*//' $(1) 2>/dev/null)
RTL := $(call list,rtl/files.f)
SIM := $(call list,sim/files.f)

.PHONY: test lint docs pinout pytest frame-faults alu-map unit tdc-planted eth-planted tb synth pack pnr timing release release-tb model linearity scenarios mutants rate clean FORCE

# CI
# The stages are independent and run side by side, the longest first. Each
# stage's output is printed whole when it ends, and every stage runs to its
# end even when another fails, so that one run shows every failure.
CI_STAGES := tb synth pack mutants unit pytest frame-faults alu-map lint docs pinout

test:
	$(MAKE) --no-print-directory --keep-going --jobs=$(JOBS) --output-sync=target $(CI_STAGES)
	@echo "make test: every stage passed"

# LINT
lint: rtl/files.f
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --top-module otdr_top flow/ecp5_cells.sv -f rtl/files.f
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang flow/ecp5_cells.sv -f rtl/files.f --top otdr_top; hierarchy -check -top otdr_top"

# DOCUMENTS
docs:
	$(PYTHON) scripts/check_docs.py

# PIN PLAN
pinout:
	$(PYTHON) scripts/check_pinout.py $(LPF)
	$(PYTHON) scripts/check_pin_freeze.py --lpf $(LPF) --ports constraints/ports.csv

# MODEL
# The background model's planted faults run even when a test has failed.
pytest:
	status=0; \
	$(PYTHON) -m pytest -q model/tests tests/test_pinout.py tests/test_sdf_timing.py tests/test_top_coverage.py tests/test_sdf_merge.py tests/test_hold_repair.py tests/test_free_slices.py tests/test_pnr_summary.py tests/test_check_flash.py || status=1; \
	$(PYTHON) model/tests/plant_background_faults.py || status=1; \
	exit $$status

# The frame model's planted faults, each run against its own test selection.
frame-faults:
	PYTHONPATH=model $(PYTHON) model/tests/plant_frame_faults.py

# CARRY-CHAIN MAP
# A SAT proof that the map equals the RTL on a set of adders and compares, then the same proof
# on copies of the map with a fault planted, each of which must fail.
alu-map:
	tests/synth/check_alu_map.sh
	tests/synth/plant_alu_map.sh

# UNIT TESTS
UNITS ?= cdc sched ctrl tdc hist corrector eth

unit: $(addprefix unit-,$(UNITS))

unit-hist:
	$(MAKE) -C tests/unit/hist test

unit-cdc unit-sched: unit-%:
	tests/unit/run_unit.sh $*

# The sensor unit's reset sweep runs its points in shards of its own.
unit-ctrl: unit-ctrl-benches unit-ctrl-recovery unit-ctrl-power-up

unit-ctrl-benches:
	tests/unit/run_unit.sh ctrl

unit-ctrl-recovery:
	tests/unit/ctrl/sensor_recovery.sh

unit-ctrl-power-up:
	tests/unit/ctrl/power_up.sh

unit-tdc unit-corrector unit-eth: unit-%:
	tests/unit/$*/run.sh

# The TDC and Ethernet units' planted faults, each on a copy of the unit, outside CI.
tdc-planted:
	$(PYTHON) tests/unit/tdc/planted.py

eth-planted: unit-eth
	$(PYTHON) tests/unit/eth/plant_bugs.py

# MODEL RUNS
scenarios:
	PYTHONPATH=model $(PYTHON) -m otdr_model.scenario --out tests/cases/top

linearity:
	PYTHONPATH=model $(PYTHON) -m otdr_model.linearity

# TOP-LEVEL TESTBENCH
# TB_SET picks ci or full from tests/top/cases.txt, TB_CASES names tests instead.
TB_SET ?= ci
TB_CASES ?=
TB_JOBS ?= 4
TB_COVERAGE ?= 0

tb:
	TB_SET=$(TB_SET) TB_CASES="$(TB_CASES)" TB_JOBS=$(TB_JOBS) TB_COVERAGE=$(TB_COVERAGE) \
	  TB_OUT=$(CURDIR)/$(BUILD)/top tests/top/run.sh

# SYNTHESIS
# Two images from the same sources: the field image, which runs the head,
# and the golden image (FIELD_IMAGE = 0), which the device loads when the
# field image fails and which has no boot confirmation timer.
IMAGES := field golden
FIELD_IMAGE_field := 1
FIELD_IMAGE_golden := 0
SYNTH := $(BUILD)/synth

.PRECIOUS: $(SYNTH)/%/inputs.sha $(SYNTH)/%/otdr_top.json

$(SYNTH)/%/inputs.sha: FORCE
	$(STAMP) $@ rtl/files.f $(RTL) flow/synth.tcl flow/ecp5_cells.sv flow/ecp5_alu_map.v

$(SYNTH)/%/otdr_top.json: $(SYNTH)/%/inputs.sha
	mkdir -p $(@D)
	SYNTH_OUT=$(@D) FIELD_IMAGE=$(FIELD_IMAGE_$*) yosys -c flow/synth.tcl -l $(@D)/yosys.log > /dev/null

synth: $(foreach image,$(IMAGES),$(SYNTH)/$(image)/otdr_top.json)

pack: $(foreach image,$(IMAGES),pack-$(image))

pack-%: $(SYNTH)/%/otdr_top.json
	mkdir -p $(BUILD)/pack/$*
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< --pack-only -l $(BUILD)/pack/$*/nextpnr.log

# PLACE AND ROUTE
# Each seed of each image runs nextpnr on one thread, all eight side by side.
# A seed that misses timing still leaves its status and log, and the summary
# judges it. A run's folder is $(PNR)/IMAGE/seedN, so a stem such as
# field/seed4 names both.
# Seed 4 since the eighteenth run, where seed 1 missed clk_sample; seed 4
# met every clock in the seventeenth and eighteenth runs.
COMMITTED_SEED := 4
PNR := $(BUILD)/pnr
PNR_RUNS := $(foreach image,$(IMAGES),$(foreach seed,$(SEEDS),$(image)/seed$(seed)))
PNR_SOURCES := $(LPF) flow/floorplan.py flow/pnr.sh flow/hold_repair.sh flow/hold_repair.py \
  scripts/sdf_timing.py scripts/sdf_merge.py
NETLISTS := $(foreach image,$(IMAGES),$(SYNTH)/$(image)/otdr_top.json)

image_of = $(firstword $(subst /, ,$(1)))
seed_of = $(patsubst seed%,%,$(lastword $(subst /, ,$(1))))

.PRECIOUS: $(PNR)/%/inputs.sha $(PNR)/%/status $(PNR)/%/timing.sha

.SECONDEXPANSION:
$(PNR)/%/inputs.sha: $$(SYNTH)/$$(call image_of,$$*)/otdr_top.json FORCE
	$(STAMP) $@ $(SYNTH)/$(call image_of,$*)/otdr_top.json $(PNR_SOURCES)

$(PNR)/%/status: $(PNR)/%/inputs.sha
	PNR_IMAGE=$(call image_of,$*) PNR_JSON=$(SYNTH)/$(call image_of,$*)/otdr_top.json PNR_OUT=$(PNR)/$(call image_of,$*) \
	  flow/pnr.sh $(call seed_of,$*) || echo "make: $* failed, kept for the summary"

# TIMING CHECKS
# Hold is also taken at these per-tile figures of the global network (ps),
# below and above the assumed one, to give the figure up to which it holds.
HOLD_SWEEP ?= 5,10,15,20,25,30,31,32,33,34,35,40,50,60

$(PNR)/%/timing.sha: $(PNR)/%/status FORCE
	$(STAMP) $@ $(PNR)/$*/otdr_top.sdf $(PNR)/$*/routed.json $(PNR)/$*/report.json scripts/sdf_timing.py

$(PNR)/%/timing.json: $(PNR)/%/timing.sha
	status=0; \
	$(PYTHON) scripts/sdf_timing.py $(@D)/otdr_top.sdf --netlist $(@D)/routed.json --report $(@D)/report.json \
	  --title "$(call image_of,$*) image, seed $(call seed_of,$*)" --worst 50 --hold-sweep $(HOLD_SWEEP) \
	  --json $@.part --markdown $(@D)/timing.md > $(@D)/timing.txt 2>&1 || status=$$?; \
	if [ $$status -gt 1 ] || [ ! -f $@.part ]; then cat $(@D)/timing.txt >&2; rm -f $@.part; exit 1; fi; \
	mv $@.part $@; tail -n 1 $(@D)/timing.txt

timing: $(foreach run,$(PNR_RUNS),$(PNR)/$(run)/timing.json)

# The timing checks take the netlists as they were placed, so a source edited
# during the run cannot start synthesis and place and route again. Each
# image is judged by the release rule on its own.
pnr:
	$(MAKE) -j 2 synth
	$(MAKE) -j $(words $(PNR_RUNS)) $(foreach run,$(PNR_RUNS),$(PNR)/$(run)/status)
	$(MAKE) -k -j $(words $(PNR_RUNS)) $(addprefix -o ,$(NETLISTS)) timing || true
	status=0; \
	for image in $(IMAGES); do \
	  $(PYTHON) scripts/pnr_summary.py --pnr $(PNR)/$$image --seeds $(SEEDS) --committed $(COMMITTED_SEED) \
	    --utilization $(SYNTH)/$$image/utilization_by_unit.txt --netlist $(SYNTH)/$$image/otdr_top.json \
	    --title "Place and route, $$image image" --out $(PNR)/$$image/summary.md --png $(PNR)/$$image/placement.png \
	    || status=1; \
	done; \
	exit $$status

# RELEASE
# Synthesis first, then the long runs side by side: the rate run, the netlist
# smoke test, place and route of both images and the full top-level set with
# line coverage and the four-state run. The factory flash image is assembled
# from the committed seed of each image. Every run goes to its end, and the
# records are copied into runs/ even when one of them fails.
release:
	@if [ -n "$$(git status --porcelain)" ]; then echo "make release: the checkout is not clean" >&2; exit 1; fi
	$(MAKE) -j 2 synth
	status=0; \
	$(MAKE) --keep-going --jobs=4 --output-sync=target rate smoke pnr release-tb || status=1; \
	$(MAKE) flash || status=1; \
	for image in $(IMAGES); do \
	  cp $(PNR)/$$image/summary.md runs/pnr-release-$$image.md || status=1; \
	  cp $(PNR)/$$image/placement.png runs/pnr-placement-$$image.png || status=1; \
	done; \
	exit $$status

release-tb:
	$(MAKE) tb TB_SET=full TB_COVERAGE=1

# NETLIST SMOKE TEST
# The default_table case on the field image's netlist, each delay line cut out
# and replaced by the tap model of the RTL testbench.
.PHONY: smoke smoke-planted
SMOKE := $(BUILD)/smoke

$(SMOKE)/otdr_netlist.v: $(SYNTH)/field/otdr_top.json tests/netlist/cut_delay_lines.py tests/netlist/tdc_delay_line_box.v
	mkdir -p $(SMOKE)
	$(PYTHON) tests/netlist/cut_delay_lines.py $< $(SMOKE)/otdr_netlist.json > $(SMOKE)/cut.log
	yosys -q -l $(SMOKE)/yosys.log -p "read_verilog -lib tests/netlist/tdc_delay_line_box.v; \
	  read_json $(SMOKE)/otdr_netlist.json; check -assert otdr_top; rename otdr_top otdr_netlist; \
	  write_verilog -noattr $@"

smoke: $(SMOKE)/otdr_netlist.v
	SMOKE_OUT=$(CURDIR)/$(SMOKE) tests/netlist/run.sh

# PLANTED NETLIST FAULT
# The smoke test on the same netlist with one LUT of the frame builder's header
# byte inverted must build, run and then fail on its frames, by a frame error
# of the testbench or by frames that differ or are missing.
SMOKE_PLANT_NET ?= u_eth.builder.header_byte_TRELLIS_FF_Q_DI_PFUMX_Z_1_ALUT
PLANTED := $(BUILD)/smoke-planted

smoke-planted: $(SMOKE)/otdr_netlist.v
	mkdir -p $(PLANTED)
	$(PYTHON) tests/netlist/plant_fault.py $< '$(SMOKE_PLANT_NET)' $(PLANTED)/otdr_netlist.v
	status=0; SMOKE_OUT=$(CURDIR)/$(PLANTED) SMOKE_NETLIST=$(CURDIR)/$(PLANTED)/otdr_netlist.v \
	  tests/netlist/run.sh > $(PLANTED)/run.txt 2>&1 || status=$$?; \
	cat $(PLANTED)/run.txt; \
	if [ $$status -eq 0 ]; then echo "make smoke-planted: the smoke test passed a planted fault" >&2; exit 1; fi; \
	if ! grep -q "^ran " $(PLANTED)/run.txt; then echo "make smoke-planted: the planted run did not reach its case" >&2; exit 1; fi; \
	if ! grep -q "^ERROR .* frame" $(PLANTED)/run.txt && \
	   ! sed -n 's/^frames compared and differing: \([0-9]*\) \([0-9]*\), expected \([0-9]*\)$$/\1 \2 \3/p' \
	    $(PLANTED)/run.txt | awk '$$2 > 0 || $$1 < $$3 {found = 1} END {exit !found}'; then \
	  echo "make smoke-planted: the planted run failed for another reason" >&2; exit 1; fi
	@echo "make smoke-planted: the smoke test failed on the planted fault"

# PROTOCOL MODELS
MURPHI := bank_ownership rmw_pipeline
MURPHI_SECONDS := 300
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck --pack-state off

model:
	@command -v rumur > /dev/null || { echo "make model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	mkdir -p $(BUILD)/model
	failed=""; \
	for name in $(MURPHI); do \
	  rumur $(RUMUR_FLAGS) --output $(BUILD)/model/$$name.c model/murphi/$$name.m; \
	  $(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/model/$$name $(BUILD)/model/$$name.c -lpthread; \
	  status=0; \
	  timeout $(MURPHI_SECONDS) $(BUILD)/model/$$name > $(BUILD)/model/$$name.log 2>&1 || status=$$?; \
	  grep -E 'cover "|No error found|error\(s\) found|violated|states, ' $(BUILD)/model/$$name.log | sed -e "s|^[[:space:]]*|$$name: |" || true; \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name: ran past $(MURPHI_SECONDS) s"; failed="$$failed $$name"; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/model/$$name.log; then \
	    sed -n '/error trace for the error/{n;n;s|^[[:space:]]*|'"$$name"': error: |;p;q}' $(BUILD)/model/$$name.log; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make model: failed:$$failed, logs in $(BUILD)/model" >&2; exit 1; fi
	@echo "make model: every model completed with no error"

# Planted faults of the bank-ownership model, each in its own copy.
.PHONY: model-faults
model-faults:
	@command -v rumur > /dev/null || { echo "make model-faults: rumur not found, install the Debian package rumur" >&2; exit 1; }
	$(PYTHON) model/murphi/plant_faults.py --build $(BUILD)/model/faults --rumur-flags "$(RUMUR_FLAGS)"

# FULL-LENGTH RATE RUN
# Eight channels at the peak rate for five 2 ms dwells through the whole head,
# about 11.5 ms of simulated time, outside CI.
RATE_DWELLS ?= 5

rate:
	RATE_OUT=$(CURDIR)/$(BUILD)/rate RATE_DWELLS=$(RATE_DWELLS) PYTHON=$(PYTHON) tests/top/rate.sh

# PLANTED FAULTS
mutants:
	$(PYTHON) scripts/mutate.py run --python $(PYTHON)

# FACTORY FLASH IMAGE
# Both images of the committed seed, assembled by ecpmulti into the factory
# image and checked against their bitstreams and the field region of
# flash_update. The image is never committed.
.PHONY: flash
FLASH := $(BUILD)/flash
FLASH_MBIT := 128
export FLASH_GOLDEN := 0x400000
FLASH_FIELD_BIT := $(BUILD)/pnr/field/seed$(COMMITTED_SEED)/otdr_top.bit
FLASH_GOLDEN_BIT := $(BUILD)/pnr/golden/seed$(COMMITTED_SEED)/otdr_top.bit

flash:
	flow/flash.sh $(FLASH_FIELD_BIT) $(FLASH_GOLDEN_BIT) $(FLASH)/otdr_flash.bin $(FLASH_MBIT) $(FLASH_GOLDEN)
	$(PYTHON) scripts/check_flash.py $(FLASH)/otdr_flash.bin --field $(FLASH_FIELD_BIT) \
	  --golden $(FLASH_GOLDEN_BIT) --flash-mbit $(FLASH_MBIT)

clean:
	rm -rf $(BUILD)/*

FORCE:
