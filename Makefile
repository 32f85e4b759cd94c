SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_BANKS ?= 16
THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/pelmo_mmp.toml
BUILD ?= build

include tools/tools.mk

RTL := rtl/pelmo_pkg.sv $(filter-out rtl/pelmo_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# level
# Release 1.3, the frozen base, takes the defaults. The levels in use pass their own RTL copy,
# constraints and settings file (see the sections of the repair and the speed grade below).
SYNTH_RTL ?= $(RTL)
CONSTRAINTS ?= constraints
LEVEL_SETTINGS ?=

# content keys
# Each stage leaves a stamp named by a hash of its input files, its settings and the key of the
# stage before, so that a stage is redone when a content changes, never for a file date alone.
key = $(shell cat $(1) | sha256sum | cut -c1-8)$(shell echo '$(2)' | sha256sum | cut -c1-8)

SYNTH_KEY := $(call key,$(SYNTH_RTL) $(CONSTRAINTS)/func.sdc tools/synth.tcl,$(NUM_BANKS) $(SYNTH))
FLOORPLAN_KEY := $(call key,flow/settings.tcl $(LEVEL_SETTINGS) flow/floorplan.tcl,$(SYNTH_KEY) $(PNR))
SCAN_KEY := $(call key,flow/settings.tcl $(LEVEL_SETTINGS) flow/scan_swap.tcl,$(FLOORPLAN_KEY))
PDN_KEY := $(call key,flow/settings.tcl $(LEVEL_SETTINGS) flow/pdn.tcl,$(SCAN_KEY))
PLACE_KEY := $(call key,flow/settings.tcl $(LEVEL_SETTINGS) flow/place.tcl tools/place_checks.tcl,$(PDN_KEY) $(PNR_PLACE))

SYNTH_DONE := $(BUILD)/synth/done.$(SYNTH_KEY)
FLOORPLAN_DONE := $(BUILD)/flow/floorplan.done.$(FLOORPLAN_KEY)
SCAN_DONE := $(BUILD)/flow/scan_swap.done.$(SCAN_KEY)
PDN_DONE := $(BUILD)/flow/pdn.done.$(PDN_KEY)
PLACE_DONE := $(BUILD)/flow/place.done.$(PLACE_KEY)
CTS_KEY := $(call key,flow/settings.tcl $(LEVEL_SETTINGS) flow/corners.tcl flow/fences.tcl flow/repair.tcl flow/cts.tcl tools/layout_options.tcl,$(PLACE_KEY))
ROUTE_KEY := $(call key,flow/settings.tcl $(LEVEL_SETTINGS) flow/corners.tcl flow/fences.tcl flow/repair.tcl flow/route.tcl,$(CTS_KEY))
ECO_KEY := $(call key,flow/settings.tcl $(LEVEL_SETTINGS) flow/corners.tcl flow/fences.tcl flow/repair.tcl flow/eco.tcl tools/layout_options.tcl,$(ROUTE_KEY))
FINISH_KEY := $(call key,flow/settings.tcl $(LEVEL_SETTINGS) flow/corners.tcl flow/finish.tcl tools/layout_options.tcl,$(ECO_KEY))
CTS_DONE := $(BUILD)/flow/cts.done.$(CTS_KEY)
ROUTE_DONE := $(BUILD)/flow/route.done.$(ROUTE_KEY)
ECO_DONE := $(BUILD)/flow/eco.done.$(ECO_KEY)
FINISH_DONE := $(BUILD)/flow/finish.done.$(FINISH_KEY)

FLOW_ENV := PELMO_NETLIST=$(BUILD)/synth/pelmo_mmp.v PELMO_SDC=$(CONSTRAINTS)/func.sdc \
  PELMO_FLOW_DIR=$(BUILD)/flow PELMO_THREADS=$(THREADS) PELMO_LEVEL_SETTINGS=$(LEVEL_SETTINGS)

.PHONY: all tools lint bench synth floorplan place netlist early equivalence check-floorplan picture model ci signoff clean cts route eco finish gds views final-picture

all: place

# lint
LINT_DIR := $(BUILD)/lint

lint:
	mkdir -p $(LINT_DIR)
	printf '`verilator_config\nlint_off -file "%s"\n' '$(icg_model)' > $(LINT_DIR)/kit.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SPECIFYIGN --timescale 1ns/1ps \
	  --top-module pelmo_mmp $(LINT_DIR)/kit.vlt $(RTL) \
	  $(foreach model,$(wildcard rtl/macros/*.sv) $(icg_model),-v $(model))

# testbench in the project's simulator, which also fires the RTL's assertions
# BENCH_DESIGN names the files, include folders and runs of the level.
BENCH_DIR ?= $(BUILD)/bench
BENCH_DESIGN ?= design.json
BENCH_PERIOD ?= 0.941
bench_list = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join($(1)))' $(BENCH_DESIGN)

bench:
	mkdir -p $(BENCH_DIR)
	$(call bench_list,d["files"] + d["bench"]["files"]) > $(BENCH_DIR)/files.f
	$(call bench_list,d["bench"]["plusargs"]) > $(BENCH_DIR)/runs.txt
	includes="$$($(call bench_list,d["bench"]["inc"]) | sed 's/^/-I/' | tr '\n' ' ')"; \
	failed=0; \
	while read -r args; do \
	  log=$(BENCH_DIR)/$$(echo "$$args" | tr -c 'a-zA-Z0-9=\n' '_' | sed 's/^_*//').log; \
	  if $(SIM) -f $(BENCH_DIR)/files.f $$includes $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	     && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "PASS $$args"; \
	  else \
	    echo "FAIL $$args ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench $(BENCH_DESIGN): $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: bench-assertion-planted

# A copy of the RTL with one assertion that every execution violates must fail its bench run
# on that assertion, which shows that the simulator fires the RTL's assertions.
ASSERTION_DIR := $(BUILD)/bench_assertion

bench-assertion-planted:
	rm -rf $(ASSERTION_DIR)
	mkdir -p $(ASSERTION_DIR)/src
	cp --parents $(RTL) $(sort $(wildcard rtl/macros/*.sv)) $(ASSERTION_DIR)/src/
	patch -d $(ASSERTION_DIR)/src -p1 --quiet < tests/cases/assertion_planted.patch
	printf '%s\n' $(addprefix $(ASSERTION_DIR)/src/,$(RTL) $(sort $(wildcard rtl/macros/*.sv))) \
	  tb/pelmo_model.sv tb/pelmo_mmp_tb.sv > $(ASSERTION_DIR)/files.f
	! $(SIM) -f $(ASSERTION_DIR)/files.f -Itests/cases +test=latency +period_ns=0.941 \
	  > $(ASSERTION_DIR)/latency.log 2>&1
	$(call assertion_failed,$(ASSERTION_DIR)/latency.log,$(ASSERTION_DIR)/src/rtl/slot_bank.sv:279)

# synthesis
synth: $(SYNTH_DONE)

$(SYNTH_DONE):
	rm -rf $(BUILD)/synth/done.* $(BUILD)/synth/stages
	mkdir -p $(BUILD)/synth
	printf '%s\n' $(SYNTH_RTL) > $(BUILD)/synth/rtl.f
	$(SYNTH) $(BUILD)/synth $(NUM_BANKS) $(THREADS) $(BUILD)/synth/rtl.f $(CONSTRAINTS)/func.sdc \
	  > $(BUILD)/synth/synth.log 2>&1 || { tail -n 20 $(BUILD)/synth/synth.log; exit 1; }
	$(call synth_summary,$(BUILD)/synth/synth.log)
	cat $(BUILD)/synth/vt.txt
	touch $@

# floorplan through detailed placement
floorplan: $(PDN_DONE)

$(FLOORPLAN_DONE): $(SYNTH_DONE)
	rm -f $(BUILD)/flow/floorplan.done.*
	mkdir -p $(BUILD)/flow
	$(FLOW_ENV) $(PNR) -log $(BUILD)/flow/floorplan.log flow/floorplan.tcl > $(BUILD)/flow/floorplan.out 2>&1 \
	  || { tail -n 20 $(BUILD)/flow/floorplan.out; exit 1; }
	touch $@

$(SCAN_DONE): $(FLOORPLAN_DONE)
	rm -f $(BUILD)/flow/scan_swap.done.*
	$(FLOW_ENV) $(PNR) -log $(BUILD)/flow/scan_swap.log flow/scan_swap.tcl > $(BUILD)/flow/scan_swap.out 2>&1 \
	  || { tail -n 20 $(BUILD)/flow/scan_swap.out; exit 1; }
	touch $@

$(PDN_DONE): $(SCAN_DONE)
	rm -f $(BUILD)/flow/pdn.done.*
	$(FLOW_ENV) $(PNR) -log $(BUILD)/flow/pdn.log flow/pdn.tcl > $(BUILD)/flow/pdn.out 2>&1 \
	  || { tail -n 20 $(BUILD)/flow/pdn.out; exit 1; }
	touch $@

place: $(PLACE_DONE)

$(PLACE_DONE): $(PDN_DONE)
	rm -f $(BUILD)/flow/place.done.*
	$(FLOW_ENV) $(call PNR_PLACE,$(BUILD)/flow/place.record.json,$(BUILD)/flow/place.log) \
	  > $(BUILD)/flow/place.out 2>&1 || { tail -n 20 $(BUILD)/flow/place.out; exit 1; }
	touch $@

netlist: $(BUILD)/flow/place.v

$(BUILD)/flow/place.v: $(PLACE_DONE)
	$(call pnr_netlist,$(BUILD)/flow/place.odb,$@) > $(BUILD)/flow/netlist.out 2>&1 \
	  || { tail -n 20 $(BUILD)/flow/netlist.out; exit 1; }

# checks of the placed design
early: $(PLACE_DONE)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/place.def --out $(BUILD)/early

# The checker refuses a path through a link and inputs in its working folder, so it runs in the
# real build folder with its inputs one level down.
EQ_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence

equivalence: $(BUILD)/flow/place.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(EQ_REF) -G NUM_BANKS=$(NUM_BANKS) --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL) \
	  > $(EQ_DIR)/ref.out 2>&1 || { tail -n 20 $(EQ_DIR)/ref.out; exit 1; }
	python3 tools/drop_port.py $(BUILD)/flow/place.v $(EQ_DIR)/in/net.v scan_out
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	sed 's|@LIB_DIR@|$(lib_dir)|' $(EQ_JOB) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ) job.yaml > equivalence.out 2>&1 || { tail -n 5 equivalence.out; exit 1; }
	tail -n 1 $(EQ_DIR)/equivalence.out

# Utilization is judged on the floorplan, the rest on the placed design, and the planted faults
# must fail exactly the five items that they break. A level with a utilization bound must fail
# it once its floorplan has grown by UTILIZATION_FAULT.
check-floorplan: $(PLACE_DONE)
	$(FLOW_ENV) PELMO_CHECK_STAGE=floorplan $(PNR) flow/checks.tcl | grep -E '^(FAIL|PASS) +utilization|^floorplan check'
	$(FLOW_ENV) PELMO_CHECK_STAGE=place $(PNR) flow/checks.tcl
	! $(FLOW_ENV) PELMO_CHECK_STAGE=place PELMO_CHECK_EDIT=tests/cases/floorplan_faults.tcl $(PNR) flow/checks.tcl \
	  > $(BUILD)/flow/check_faults.out 2>&1
	[ "$$(grep -c '^FAIL' $(BUILD)/flow/check_faults.out)" -eq 5 ] \
	  || { grep '^FAIL' $(BUILD)/flow/check_faults.out; echo "planted floorplan faults not caught as expected"; exit 1; }
	grep '^FAIL' $(BUILD)/flow/check_faults.out | sed 's/^/planted: /'
	$(if $(UTILIZATION_FAULT),! $(FLOW_ENV) PELMO_CHECK_STAGE=floorplan PELMO_CHECK_EDIT=$(UTILIZATION_FAULT) $(PNR) flow/checks.tcl \
	  > $(BUILD)/flow/check_utilization_fault.out 2>&1)
	$(if $(UTILIZATION_FAULT),grep -E '^FAIL +utilization' $(BUILD)/flow/check_utilization_fault.out | sed 's/^/planted: /')

picture: $(PLACE_DONE)
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# clock tree, routing and the final database
cts: $(CTS_DONE)

$(CTS_DONE): $(PLACE_DONE)
	rm -f $(BUILD)/flow/cts.done.*
	$(FLOW_ENV) $(PNR) -log $(BUILD)/flow/cts.log flow/cts.tcl > $(BUILD)/flow/cts.out 2>&1 \
	  || { tail -n 20 $(BUILD)/flow/cts.out; exit 1; }
	cat $(BUILD)/flow/cts_clock.txt
	touch $@

route: $(ROUTE_DONE)

$(ROUTE_DONE): $(CTS_DONE)
	rm -f $(BUILD)/flow/route.done.*
	$(FLOW_ENV) $(PNR) -log $(BUILD)/flow/route.log flow/route.tcl > $(BUILD)/flow/route.out 2>&1 \
	  || { tail -n 20 $(BUILD)/flow/route.out; exit 1; }
	touch $@

# The routed database is mended on extracted wires before fill.
eco: $(ECO_DONE)

$(ECO_DONE): $(ROUTE_DONE)
	rm -f $(BUILD)/flow/eco.done.*
	$(FLOW_ENV) $(PNR) -log $(BUILD)/flow/eco.log flow/eco.tcl > $(BUILD)/flow/eco.out 2>&1 \
	  || { tail -n 20 $(BUILD)/flow/eco.out; exit 1; }
	touch $@

finish: $(FINISH_DONE)

$(FINISH_DONE): $(ECO_DONE)
	rm -f $(BUILD)/flow/finish.done.*
	$(FLOW_ENV) $(PNR) -log $(BUILD)/flow/finish.log flow/finish.tcl > $(BUILD)/flow/finish.out 2>&1 \
	  || { tail -n 20 $(BUILD)/flow/finish.out; exit 1; }
	touch $@

# GDS
# The technology file names the LEFs relative to the DEF's folder; from anywhere else the
# streamed layout loses its vias with only a warning. The SRAMs have no layout of their own.
platform_dir := $(FLOW_HOME)/platforms/asap7
layout_lefs := $(platform_dir)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(platform_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(platform_dir)/lef/$(macro).lef)
cell_layouts := $(foreach vt,R L SL,$(platform_dir)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS := $(BUILD)/flow/pelmo_mmp.gds

gds: $(GDS)

$(GDS): $(FINISH_DONE)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform_dir)/KLayout/asap7.lyt \
	  --output $(BUILD)/flow/klayout.lyt --lef-files $(layout_lefs) --reference-dir $(BUILD)/flow
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pelmo_mmp \
	  -rd in_def=$$(realpath $(BUILD)/flow/final.def) -rd in_files="$(cell_layouts)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$$(realpath $(BUILD)/flow/klayout.lyt) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/flow/gds.out 2>&1 || { tail -n 20 $(BUILD)/flow/gds.out; exit 1; }
	! grep -i 'warn\|error' $(BUILD)/flow/gds.out | grep -v 'DEF UNITS does not match\|Matches GDS_ALLOW_EMPTY'

# hand-off views: LEF, and Liberty for each corner
VIEWS_DONE := $(BUILD)/flow/views/done.$(call key,flow/views.tcl $(CONSTRAINTS)/func.sdc,$(FINISH_KEY))

views: $(VIEWS_DONE)

$(VIEWS_DONE): $(FINISH_DONE)
	rm -rf $(BUILD)/flow/views
	for corner in slow typical fast; do \
	  PELMO_CORNER=$$corner $(FLOW_ENV) $(PNR) -log $(BUILD)/flow/views_$$corner.log flow/views.tcl \
	    > $(BUILD)/flow/views_$$corner.out 2>&1 || { tail -n 20 $(BUILD)/flow/views_$$corner.out; exit 1; }; \
	done
	touch $@

# hand-off to chip integration
# The manifest carries the verdict of the sign-off run named by SIGNOFF_OUT, which must have judged
# exactly this GDS. The mode constraints place their port budgets through the sign-off's SDC helper,
# so both modes' constraints as the final database resolves them go along for a chip without that
# helper (make written-sdc).
.PHONY: handoff-level views-commit port-timing small-picture

VIEW_FILES := pelmo_mmp.lef $(foreach corner,slow typical fast,pelmo_mmp_$(corner).lib)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_FLOW ?= $(BUILD)/flow
HANDOFF_LEVEL ?= pelmo_mmp
SIGNOFF_OUT ?= $(BUILD)/signoff/pelmo_mmp

# The LEF of every level must equal the committed one of Release 1.3, since the chip places
# the block by it.
handoff-level:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	test -f $(SIGNOFF_OUT)/report.json || { echo "no sign-off report in $(SIGNOFF_OUT)"; exit 1; }
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print("SIGNOFF " + report["verdict"]); \
	  report["verdict"] == "PASS" or sys.exit(sys.argv[1] + " is not SIGNOFF PASS"); \
	  sys.argv[2] in report["inputs"].values() or sys.exit(sys.argv[1] + " judged another GDS")' \
	  $(SIGNOFF_OUT)/report.json $$(sha256sum $(HANDOFF_FLOW)/pelmo_mmp.gds | cut -d " " -f 1) > $(HANDOFF_DIR)/verdict.txt
	cmp $(HANDOFF_FLOW)/views/pelmo_mmp.lef views/pelmo_mmp.lef
	cp $(HANDOFF_FLOW)/pelmo_mmp.gds $(HANDOFF_FLOW)/pelmo_mmp.v $(HANDOFF_FLOW)/pelmo_mmp.spef \
	  $(addprefix $(HANDOFF_FLOW)/views/,$(VIEW_FILES)) doc/pin_order.rst $(HANDOFF_DIR)/
	cp $(CONSTRAINTS)/func.sdc $(HANDOFF_DIR)/pelmo_mmp_func.sdc
	cp $(CONSTRAINTS)/shift.sdc $(HANDOFF_DIR)/pelmo_mmp_shift.sdc
	cp $(HANDOFF_FLOW)/pelmo_mmp_func_written.sdc $(HANDOFF_FLOW)/pelmo_mmp_shift_written.sdc $(HANDOFF_DIR)/
	{ echo "level $(HANDOFF_LEVEL)"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  if [ -z "$$(git status --porcelain)" ]; then echo "work tree clean"; else echo "work tree modified"; fi; \
	  echo "sign-off run $(SIGNOFF_OUT)"; \
	  echo "sign-off verdict $$(cat $(HANDOFF_DIR)/verdict.txt)"; \
	  echo "LEF equal to the committed LEF of Release 1.3"; \
	  cd $(HANDOFF_DIR) && sha256sum pelmo_mmp* pin_order.rst; } > $(HANDOFF_DIR)/manifest.txt
	rm $(HANDOFF_DIR)/verdict.txt
	cat $(HANDOFF_DIR)/manifest.txt

# renew the committed views from this build
views-commit: $(VIEWS_DONE)
	mkdir -p views
	cp $(addprefix $(BUILD)/flow/views/,$(VIEW_FILES)) views/

# port timing of the committed slow view
PORT_TIMING_DIR := $(BUILD)/port_timing
PORT_TIMING = python3 scripts/port_timing.py --pins doc/pin_order.rst --config $(SIGNOFF_CONFIG) \
  --limits signoff/pelmo_mmp.limits.toml

port-timing: views/pelmo_mmp_slow.lib
	mkdir -p $(PORT_TIMING_DIR)
	! $(PORT_TIMING) tests/cases/port_timing_truncated.lib -o $(PORT_TIMING_DIR)/truncated.rst \
	  2> $(PORT_TIMING_DIR)/truncated.err
	grep -q 'truncated' $(PORT_TIMING_DIR)/truncated.err
	$(PORT_TIMING) views/pelmo_mmp_slow.lib -o doc/port_timing.rst

# small picture of the routed block, cells and pins only
small-picture: $(FINISH_DONE)
	$(FLOW_ENV) PELMO_PICTURE_DEF=$(BUILD)/flow/final.def PELMO_PICTURE=$(BUILD)/flow/final_small.png \
	  PELMO_PICTURE_VIEW=cells PELMO_PICTURE_WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -exit flow/picture.tcl

final-picture: $(FINISH_DONE)
	$(FLOW_ENV) PELMO_PICTURE_DEF=$(BUILD)/flow/final.def PELMO_PICTURE=$(BUILD)/flow/final.png \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -exit flow/picture.tcl

# bank paths and worst paths of the routed layout
# BANK_RUN and BANK_COMMIT name the run and commit in doc/bank_paths.rst.
.PHONY: bank-table

BANK_DIR ?= $(BUILD)/flow
BANK_RUN ?= local
BANK_COMMIT ?= $(shell git rev-parse --short HEAD)
BANK_DOC ?= doc/bank_paths.rst

bank-table: $(FINISH_DONE)
	mkdir -p $(BANK_DIR)/fault
	for session in slow:func fast:func fast:shift; do \
	  corner=$${session%:*}; mode=$${session#*:}; log=$(BANK_DIR)/bank_report_$${corner}_$$mode; \
	  $(FLOW_ENV) PELMO_REPORT_DIR=$(BANK_DIR) PELMO_CORNER=$$corner PELMO_MODE=$$mode \
	    PELMO_SDC=$(CONSTRAINTS)/$$mode.sdc $(PNR) -log $$log.log flow/bank_report.tcl > $$log.out 2>&1 \
	    || { tail -n 20 $$log.out; exit 1; }; \
	done
	python3 scripts/bank_table.py $(BANK_DIR)/bank_paths_slow.txt $(BANK_DIR)/bank_paths_fast.txt \
	  --database $(BUILD)/flow/final.odb --run '$(BANK_RUN)' --commit '$(BANK_COMMIT)' \
	  --output $(BANK_DOC)
	cat $(foreach list,func_slow func_fast shift_fast,$(BANK_DIR)/worst_paths_$(list).txt)
	! $(FLOW_ENV) PELMO_REPORT_DIR=$(BANK_DIR)/fault PELMO_SDC=tests/cases/bank_paths_false.sdc \
	  $(PNR) flow/bank_report.tcl > $(BANK_DIR)/fault/bank_report.out 2>&1
	grep -q 'bank report incomplete: bank 5 request, bank 5 merge$$' $(BANK_DIR)/fault/bank_report.out
	! python3 scripts/bank_table.py tests/cases/bank_paths_missing.txt $(BANK_DIR)/bank_paths_fast.txt \
	  --database test --run test --commit test --output $(BANK_DIR)/fault/bank_paths.rst \
	  > $(BANK_DIR)/fault/bank_table.out
	grep -q 'unparsed line: 5 MY' $(BANK_DIR)/fault/bank_table.out

# worst setup slack of each path class, on the placed and the final database
.PHONY: class-report

class-report: $(FINISH_DONE)
	for stage in place final; do \
	  $(FLOW_ENV) PELMO_STAGE=$$stage $(PNR) -log $(BUILD)/flow/class_report_$$stage.log flow/class_report.tcl \
	    > $(BUILD)/flow/class_report_$$stage.out 2>&1 || { tail -n 20 $(BUILD)/flow/class_report_$$stage.out; exit 1; }; \
	done
	cat $(BUILD)/flow/class_slack_place.txt $(BUILD)/flow/class_slack_final.txt

# checks of the project that the sign-off command does not make
# CHECK_NETLIST is the netlist under test, the placed one until a routed netlist exists.
.PHONY: own-checks pin-order scan-check reset-check vt-check

CHECK_DIR ?= $(BUILD)/checks
UTILIZATION_FAULT ?=
CHECK_NETLIST ?= $(BUILD)/flow/place.v
MACRO_MODELS := $(wildcard rtl/macros/*.sv)
RESET_RTL ?= $(SYNTH_RTL)

own-checks:
	$(MAKE) -k check-floorplan pin-order scan-check reset-check vt-check

# pin order, held from RTL freeze on
PIN_ORDER_DEF ?= $(BUILD)/flow/place.def

pin-order: $(PLACE_DONE)
	python3 scripts/pin_order.py $(PIN_ORDER_DEF) --check doc/pin_order.rst
	! python3 scripts/pin_order.py $(PIN_ORDER_DEF) --check tests/cases/pin_order_swapped.rst > /dev/null 2>&1

$(CHECK_DIR)/cells.v: scripts/clock_gate_models.py
	mkdir -p $(CHECK_DIR)
	$(CELL_MODELS) $(CHECK_DIR)/library_cells.v > $(CHECK_DIR)/cells.log 2>&1 || { tail -n 5 $(CHECK_DIR)/cells.log; exit 1; }
	python3 scripts/clock_gate_models.py $(filter %.lib,$(check_libs)) > $(CHECK_DIR)/clock_gates.v
	cat $(CHECK_DIR)/library_cells.v $(CHECK_DIR)/clock_gates.v > $@

scan-check: $(CHECK_NETLIST) $(CHECK_DIR)/cells.v
	python3 scripts/scan_chains.py $(CHECK_NETLIST) $(CHECK_DIR)/scan_chains.svh $(CHECK_DIR)/scan_chains.txt
	if $(CHECK_SIM) scan_shift_tb -I$(CHECK_DIR) $(CHECK_DIR)/cells.v $(MACRO_MODELS) $(CHECK_NETLIST) \
	     scripts/scan_shift_tb.sv > $(CHECK_DIR)/scan_shift.log 2>&1 \
	   && [ "$$(tail -n 1 $(CHECK_DIR)/scan_shift.log)" = "SCAN PASS" ]; then \
	  grep -c '^PASS chain' $(CHECK_DIR)/scan_shift.log | sed 's/$$/ chains shift/'; \
	  echo "PASS scan shift ($(CHECK_NETLIST))"; \
	else \
	  grep -v '^PASS' $(CHECK_DIR)/scan_shift.log | tail -n 25; \
	  echo "FAIL scan shift ($(CHECK_NETLIST), $(CHECK_DIR)/scan_shift.log)"; exit 1; \
	fi

reset-check: $(CHECK_NETLIST) $(CHECK_DIR)/cells.v
	failed=0; \
	for view in rtl netlist; do \
	  if [ $$view = rtl ]; then files="$(icg_model) $(RESET_RTL)"; else files="$(CHECK_DIR)/cells.v $(CHECK_NETLIST)"; fi; \
	  log=$(CHECK_DIR)/reset_$$view.log; \
	  if $(CHECK_SIM) reset_tb $$files $(MACRO_MODELS) scripts/reset_tb.sv > $$log 2>&1 \
	     && [ "$$(tail -n 1 $$log)" = "RESET PASS" ]; then \
	    grep '^control' $$log; echo "PASS reset on the $$view"; \
	  else \
	    grep -E '^(control|FAIL)' $$log || tail -n 10 $$log; echo "FAIL reset on the $$view ($$log)"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

vt-check: $(CHECK_NETLIST)
	mkdir -p $(CHECK_DIR)
	python3 scripts/vt_share.py $(CHECK_NETLIST) | tee $(CHECK_DIR)/vt_share.txt

# ECO 1, the repair and the scrub mend: the patched copies
# The frozen RTL of Release 1.3 stays as it is. eco/eco1.patch (ECO 1), eco/eco2.patch (the
# repair) and eco/scrub.patch (the scrub mend) hold the changes of RTL, model and bench, applied
# one after the other to copies in the build folder. The repair's copy stands in repair/ for
# the scrub case's check, and the mended copy in src/ is the RTL of both levels in use.
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_INPUTS := $(RTL) $(sort $(wildcard rtl/macros/*.sv)) tb/pelmo_model.sv tb/pelmo_mmp_tb.sv \
  $(sort $(wildcard tests/cases/*.svh))
ECO1_SRC_KEY := $(call key,$(ECO1_INPUTS) eco/eco1.patch,)
ECO1_SRC_DONE := $(ECO1_SRC)/done.$(ECO1_SRC_KEY)

ECO2_DIR := $(BUILD)/eco2
ECO2_REPAIR := $(ECO2_DIR)/repair
ECO2_SRC := $(ECO2_DIR)/src
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_SRC_KEY := $(call key,eco/eco2.patch eco/scrub.patch,$(ECO1_SRC_KEY))
ECO2_SRC_DONE := $(ECO2_SRC)/done.$(ECO2_SRC_KEY)

.PHONY: eco1-source eco2-source eco2-bench-before bench-eco2 views-commit-eco2 handoff-eco2

eco1-source: $(ECO1_SRC_DONE)

$(ECO1_SRC_DONE):
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_INPUTS) $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < eco/eco1.patch
	touch $@

eco2-source: $(ECO2_SRC_DONE)

$(ECO2_SRC_DONE): $(ECO1_SRC_DONE)
	rm -rf $(ECO2_REPAIR) $(ECO2_SRC)
	mkdir -p $(ECO2_REPAIR)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/tests $(ECO2_REPAIR)/
	patch -d $(ECO2_REPAIR) -p1 --no-backup-if-mismatch --quiet < eco/eco2.patch
	cp -r $(ECO2_REPAIR) $(ECO2_SRC)
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --quiet < eco/scrub.patch
	touch $@

# Each of the repair's cases must fail on the RTL of ECO 1 with the message of its fault. A run
# that passes there, or ends without that message, fails the target. On the repaired RTL the
# cases run within the ordering, window and reset runs of the level's design description.
ECO2_BEFORE := $(ECO2_DIR)/bench_before
REPAIR_TESTS := tick_queue commit_order config_order reset_tick

eco2-bench-before: $(ECO2_SRC_DONE)
	mkdir -p $(ECO2_BEFORE)
	printf '%s\n' $(addprefix $(ECO1_SRC)/,$(RTL)) $(sort $(wildcard rtl/macros/*.sv)) \
	  $(ECO2_SRC)/tb/pelmo_model.sv $(ECO2_SRC)/tb/pelmo_mmp_tb.sv > $(ECO2_BEFORE)/files.f
	failed=0; \
	for test in $(REPAIR_TESTS); do \
	  log=$(ECO2_BEFORE)/$$test.log; \
	  case $$test in \
	    tick_queue) message='status 0 trip 1';; \
	    commit_order) message='seen tag [0-9]* status 2|committed after maker';; \
	    config_order) message='unexpected delete of slot';; \
	    reset_tick) message='exec_req_ready still low';; \
	  esac; \
	  $(SIM) -f $(ECO2_BEFORE)/files.f -I$(ECO2_SRC)/tests/cases +test=$$test +cycles=1000000 +period_ns=0.941 \
	    > $$log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $$log || ! grep -E -q "BENCH FAIL.*($$message)" $$log; then \
	    echo "FAIL $$test did not fail on ECO 1 with '$$message' ($$log)"; failed=$$((failed + 1)); \
	  else \
	    echo "fails on ECO 1 as expected, $$test: $$(grep -m 1 'BENCH FAIL' $$log | cut -c 1-150)"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# The scrub case must fail on the repair's RTL before the scrub mend, once with the RTL's
# assertions, at the scrub count's assertion, and once with that assertion taken out, at the
# ports as a gate-level run sees it. On the mended RTL its part with a sweep row held runs
# within the sweep run, and scrub-bench runs both parts alone.
SCRUB_BEFORE := $(ECO2_DIR)/scrub_before
SCRUB_MENDED := $(ECO2_DIR)/scrub_mended
SCRUB_ASSERTION := assert (!(scrub_request \&\& scrub_count == 4'hf));
SCRUB_MESSAGE := slot B after 512 ticks.*expected status 0 trip 1

.PHONY: scrub-bench-before scrub-bench

scrub-bench-before: $(ECO2_SRC_DONE)
	rm -rf $(SCRUB_BEFORE)
	mkdir -p $(SCRUB_BEFORE)/unasserted
	cp -r $(ECO2_REPAIR)/rtl $(SCRUB_BEFORE)/unasserted/
	sed -i "/$(SCRUB_ASSERTION)/d" $(SCRUB_BEFORE)/unasserted/rtl/trip_sequencer.sv
	! grep -q "scrub_count == 4'hf" $(SCRUB_BEFORE)/unasserted/rtl/trip_sequencer.sv
	printf '%s\n' $(addprefix $(ECO2_REPAIR)/,$(RTL)) $(sort $(wildcard rtl/macros/*.sv)) \
	  $(ECO2_SRC)/tb/pelmo_model.sv $(ECO2_SRC)/tb/pelmo_mmp_tb.sv > $(SCRUB_BEFORE)/asserted.f
	printf '%s\n' $(addprefix $(SCRUB_BEFORE)/unasserted/,$(RTL)) $(sort $(wildcard rtl/macros/*.sv)) \
	  $(ECO2_SRC)/tb/pelmo_model.sv $(ECO2_SRC)/tb/pelmo_mmp_tb.sv > $(SCRUB_BEFORE)/unasserted.f
	! $(SIM) -f $(SCRUB_BEFORE)/asserted.f -I$(ECO2_SRC)/tests/cases +test=scrub_stall +part=held +cycles=1400000 \
	  +period_ns=0.941 > $(SCRUB_BEFORE)/asserted.log 2>&1
	line=$$(grep -n "scrub_count == 4'hf" $(ECO2_REPAIR)/rtl/trip_sequencer.sv | cut -d : -f 1); \
	  $(call assertion_failed,$(SCRUB_BEFORE)/asserted.log,$(ECO2_REPAIR)/rtl/trip_sequencer.sv:'"$$line"')
	$(SIM) -f $(SCRUB_BEFORE)/unasserted.f -I$(ECO2_SRC)/tests/cases +test=scrub_stall +part=held +cycles=1400000 \
	  +period_ns=0.941 > $(SCRUB_BEFORE)/unasserted.log 2>&1 || true
	! grep -q '^BENCH PASS' $(SCRUB_BEFORE)/unasserted.log
	grep -E -m 1 "BENCH FAIL.*$(SCRUB_MESSAGE)" $(SCRUB_BEFORE)/unasserted.log

scrub-bench: $(ECO2_SRC_DONE)
	mkdir -p $(SCRUB_MENDED)
	printf '%s\n' $(ECO2_RTL) $(sort $(wildcard rtl/macros/*.sv)) \
	  $(ECO2_SRC)/tb/pelmo_model.sv $(ECO2_SRC)/tb/pelmo_mmp_tb.sv > $(SCRUB_MENDED)/mended.f
	$(SIM) -f $(SCRUB_MENDED)/mended.f -I$(ECO2_SRC)/tests/cases +test=scrub_stall +cycles=2300000 \
	  +period_ns=0.941 > $(SCRUB_MENDED)/mended.log 2>&1
	grep 'scrub stall' $(SCRUB_MENDED)/mended.log
	[ "$$(tail -n 1 $(SCRUB_MENDED)/mended.log)" = "BENCH PASS" ]

# the repaired bench on the repaired RTL, in the project's simulator
bench-eco2: $(ECO2_SRC_DONE)
	$(MAKE) bench BENCH_DESIGN=eco/pelmo_mmp_eco2.json BENCH_DIR=$(BUILD)/bench_eco2

# equivalence of a level's final netlist with its RTL, scan_en held at 0
EQ_FINAL_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence_final

.PHONY: equivalence-final equivalence-planted

equivalence-final: $(FINISH_DONE)
	$(call prove_equal,$(BUILD)/flow/pelmo_mmp.v,$(SYNTH_RTL),$(BUILD)/synth/stages,$(EQ_FINAL_DIR)/pelmo_mmp) \
	  || { tail -n 5 $(EQ_FINAL_DIR)/pelmo_mmp/equivalence.out; exit 1; }
	tail -n 1 $(EQ_FINAL_DIR)/pelmo_mmp/equivalence.out

# A copy of the final netlist with two inputs of the exec_req_ready register's data gate swapped
# must prove unequal, with a counterexample, which shows that the proof can find a difference.
PLANTED_PORT ?= exec_req_ready

equivalence-planted: $(FINISH_DONE)
	mkdir -p $(EQ_FINAL_DIR)
	python3 scripts/plant_difference.py $(BUILD)/flow/pelmo_mmp.v $(PLANTED_PORT) $(EQ_FINAL_DIR)/planted.v
	$(call prove_different,$(EQ_FINAL_DIR)/planted.v,$(SYNTH_RTL),$(BUILD)/synth/stages,$(EQ_FINAL_DIR)/planted)

# both modes' constraints as the final database resolves them, for a chip without the sign-off
# command's SDC helper
WRITTEN_SDC_DONE := $(BUILD)/flow/written_sdc.done.$(call key,flow/written_sdc.tcl $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc,$(FINISH_KEY))

written-sdc: $(WRITTEN_SDC_DONE)

$(WRITTEN_SDC_DONE): $(FINISH_DONE)
	rm -f $(BUILD)/flow/written_sdc.done.*
	for mode in func shift; do \
	  $(FLOW_ENV) PELMO_SDC=$(CONSTRAINTS)/$$mode.sdc PELMO_WRITTEN_SDC=$(BUILD)/flow/pelmo_mmp_$${mode}_written.sdc \
	    $(PNR) -log $(BUILD)/flow/written_sdc_$$mode.log flow/written_sdc.tcl > $(BUILD)/flow/written_sdc_$$mode.out 2>&1 \
	    || { tail -n 20 $(BUILD)/flow/written_sdc_$$mode.out; exit 1; }; \
	  grep '^reference register' $(BUILD)/flow/written_sdc_$$mode.out | sed "s/^/$$mode: /"; \
	done
	touch $@

# the repair at 941 ps
# The repaired copy is laid out again at 941 ps through the stages above, in a build folder of
# its own, with the outline of Release 1.3 taken as given (flow/pelmo_mmp_eco2.tcl). Any stage
# target of the block runs for it with the suffix -eco2 (make place-eco2, make gds-eco2).
ECO2_CONFIG := signoff/pelmo_mmp_eco2.toml
ECO2_MAKE = $(MAKE) BUILD=$(ECO2_DIR) SYNTH_RTL="$(ECO2_RTL)" LEVEL_SETTINGS=flow/pelmo_mmp_eco2.tcl \
  BANK_DOC=doc/bank_paths_eco2.rst SIGNOFF_CONFIG=$(ECO2_CONFIG) UTILIZATION_FAULT=tests/cases/utilization_grown.tcl

%-eco2: $(ECO2_SRC_DONE)
	$(ECO2_MAKE) $*

# The chip places the block by the committed LEF of Release 1.3, so only the Liberty views of a
# level in use are committed, in a folder of its own.
views-commit-eco2: views-eco2
	mkdir -p views/pelmo_mmp_eco2
	cp $(addprefix $(ECO2_DIR)/flow/views/,$(filter %.lib,$(VIEW_FILES))) views/pelmo_mmp_eco2/

handoff-eco2: gds-eco2 views-eco2 written-sdc-eco2
	$(ECO2_MAKE) handoff-level HANDOFF_LEVEL=pelmo_mmp_eco2 HANDOFF_DIR=$(BUILD)/handoff_eco2 \
	  SIGNOFF_OUT=$(BUILD)/signoff/pelmo_mmp_eco2

# the 1.15 GHz speed grade
# The speed grade is the repaired copy implemented again at 870 ps, through the stages above in
# a build folder of its own. Its constraints stand in constraints/pelmo_mmp_1150 and its
# differences from the released stages in flow/pelmo_mmp_1150.tcl. Any stage target of the
# block runs for the speed grade with the suffix -1150 (make place-1150, make gds-1150).
SPEED_BUILD := $(BUILD)/1150
SPEED_CONFIG := signoff/pelmo_mmp_1150.toml
SPEED_MAKE = $(MAKE) BUILD=$(SPEED_BUILD) SYNTH_RTL="$(ECO2_RTL)" CONSTRAINTS=constraints/pelmo_mmp_1150 \
  LEVEL_SETTINGS=flow/pelmo_mmp_1150.tcl BANK_DOC=doc/bank_paths_1150.rst SIGNOFF_CONFIG=$(SPEED_CONFIG) \
  UTILIZATION_FAULT=tests/cases/utilization_grown.tcl

.PHONY: bench-1150 views-commit-1150 handoff-1150 written-sdc

%-1150: $(ECO2_SRC_DONE)
	$(SPEED_MAKE) $*

# the repaired bench at the speed grade's period, in the project's simulator
bench-1150: $(ECO2_SRC_DONE)
	$(MAKE) bench BENCH_DESIGN=designs/pelmo_mmp_1150.json BENCH_DIR=$(BUILD)/bench_1150 BENCH_PERIOD=0.870

views-commit-1150: views-1150
	mkdir -p views/pelmo_mmp_1150
	cp $(addprefix $(SPEED_BUILD)/flow/views/,$(filter %.lib,$(VIEW_FILES))) views/pelmo_mmp_1150/

handoff-1150: gds-1150 views-1150 written-sdc-1150
	$(SPEED_MAKE) handoff-level HANDOFF_LEVEL=pelmo_mmp_1150 HANDOFF_DIR=$(BUILD)/handoff_1150 \
	  SIGNOFF_OUT=$(BUILD)/signoff/pelmo_mmp_1150

# mutant proofs
# Each patch in tests/mutants/ writes one surviving mutant of the testbench into a copy of
# rtl/. The copy is synthesized with the project's script, and its netlist is proved against
# the unchanged RTL with scan_en held at 0, two proofs at a time. The macros are compared at
# their pins in every cycle, so a mutant of a register-file model, or one that changes a
# register file's pins only while they are unused, is proved with the model renamed on both
# sides. That keeps every 64x64 register file as logic in place of the macro. The empty patch
# in tests/mutants/controls/ runs that form of the proof on an unchanged copy.
MUTANT_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/mutants
MUTANT_PATCHES ?= $(sort $(wildcard tests/mutants/*.patch))
MUTANT_NAMES = $(patsubst tests/mutants/%.patch,%,$(MUTANT_PATCHES))
MUTANT_THREADS := 4
MUTANT_REGFILE := default_94 default_95 default_98 draw17_92 draw17_94 controls/unchanged
MUTANT_UNEQUAL :=

regfile_logic = sed -i 's/\<fakeregfile_64x64\>/regfile_logic_64x64/' \
  $(1)/rtl/sram_1r1w_64x64.sv $(1)/rtl/macros/fakeregfile_64x64.sv
mutant_rtl = $(RTL) $(if $(filter $(1),$(MUTANT_REGFILE)),rtl/macros/fakeregfile_64x64.sv)

.PHONY: mutant-proofs

mutant-proofs:
	$(MAKE) -j 2 $(foreach name,$(MUTANT_NAMES),$(MUTANT_DIR)/$(name)/verdict)
	failed=0; \
	for name in $(MUTANT_NAMES); do \
	  IFS=$$'\t' read -r status seconds line < $(MUTANT_DIR)/$$name/verdict; \
	  expected=0; \
	  case " $(MUTANT_UNEQUAL) " in *" $$name "*) expected=1;; esac; \
	  case $$status in 0) verdict='proved equal';; 1) verdict='not equal';; 2) verdict=undecided;; *) verdict='no verdict';; esac; \
	  printf '%-20s %-13s exit %-4s %4s s  %s\n' "$$name" "$$verdict" "$$status" "$$seconds" "$${line##*] }"; \
	  point=$$($(call eq_first_difference,$(MUTANT_DIR)/$$name/proof/eqcheck.log) 2> /dev/null || true); \
	  [ -z "$$point" ] || echo "$$name: first difference at $$point"; \
	  [ "$$status" = "$$expected" ] || failed=$$((failed + 1)); \
	done; \
	echo "mutant proofs: $$failed of $(words $(MUTANT_NAMES)) did not end as expected (exit 0, or 1 for $(or $(MUTANT_UNEQUAL),none))"; \
	[ $$failed -eq 0 ]

$(MUTANT_DIR)/%/verdict: EQ_JOB = $(EQ_MUTANT_JOB)

$(MUTANT_DIR)/%/verdict: tests/mutants/%.patch tools/synth.tcl $(EQ_MUTANT_JOB) $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)/mutant $(@D)/golden $(@D)/synth
	cp -r rtl $(@D)/mutant/
	cp -r rtl $(@D)/golden/
	patch -d $(@D)/mutant -p1 --no-backup-if-mismatch --quiet < $<
	$(if $(filter $*,$(MUTANT_REGFILE)),$(call regfile_logic,$(@D)/mutant) && $(call regfile_logic,$(@D)/golden))
	printf '%s\n' $(addprefix $(@D)/mutant/,$(call mutant_rtl,$*)) > $(@D)/synth/rtl.f
	$(SYNTH) $(@D)/synth $(NUM_BANKS) $(MUTANT_THREADS) $(@D)/synth/rtl.f constraints/func.sdc \
	  > $(@D)/synth/synth.log 2>&1 || { tail -n 20 $(@D)/synth/synth.log; exit 1; }
	start=$$(date +%s); \
	( $(call prove_equal,$(@D)/synth/pelmo_mmp.v,$(addprefix $(@D)/golden/,$(call mutant_rtl,$*)),$(@D)/synth/stages,$(@D)/proof) ) \
	  && status=0 || status=$$?; \
	[ -f $(@D)/proof/equivalence.out ] || status=none; \
	printf '%s\t%s\t%s\n' $$status $$(( $$(date +%s) - start )) "$$(tail -n 1 $(@D)/proof/equivalence.out 2> /dev/null)" > $@

# protocol models, outside CI
include model/model.mk

# the machine image's tools, which no package provides
tools:
	for tool in $(TOOL_COMMANDS) openroad verilator signoff; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

# continuous integration
# The levels in use share the repaired RTL, so its mutants and coverage run once, at 941 ps.
ci: tools
	$(MAKE) eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench,mutants,coverage
	$(MAKE) eco2-bench-before scrub-bench-before scrub-bench
	$(MAKE) bench-eco2 bench-assertion-planted
	$(MAKE) place-eco2
	$(MAKE) equivalence-eco2
	$(MAKE) early-eco2
	$(MAKE) check-floorplan-eco2
	signoff run $(SPEED_CONFIG) --only design,bench --out $(BUILD)/signoff_ci/pelmo_mmp_1150
	$(MAKE) place-1150 early-1150 check-floorplan-1150

# The levels are judged one after the other, since the sign-off command's own process holds
# about 17 GB on this block, each job up to about 2 GB more, and two levels side by side ran
# out of a 47 GB machine. Each run's time and peak memory go to build/signoff_NAME.mem. Then
# each final netlist gets the project's own checks and its equivalence proof, and each level's
# bench runs in the project's simulator. SIGNOFF_FLAGS=--release judges every level at the
# release bars. Every step runs, and the target fails at the end if any failed.
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=
MEM_PEAK := python3 scripts/mem_peak.py
LEVELS := pelmo_mmp_eco2 pelmo_mmp_1150

signoff: gds-eco2 views-eco2 gds-1150 views-1150
	failed=""; \
	for config in $(ECO2_CONFIG) $(SPEED_CONFIG); do \
	  level=$$(basename $$config .toml); \
	  $(MEM_PEAK) $(BUILD)/signoff_$$level.mem -- signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    > $(BUILD)/signoff_$$level.out 2>&1 || failed="$$failed signoff:$$level"; \
	  cat $(BUILD)/signoff_$$level.out; \
	done; \
	$(MAKE) own-checks-eco2 CHECK_NETLIST=$(ECO2_DIR)/flow/pelmo_mmp.v PIN_ORDER_DEF=$(ECO2_DIR)/flow/final.def \
	  || failed="$$failed own-checks:pelmo_mmp_eco2"; \
	$(MAKE) own-checks-1150 CHECK_NETLIST=$(SPEED_BUILD)/flow/pelmo_mmp.v PIN_ORDER_DEF=$(SPEED_BUILD)/flow/final.def \
	  || failed="$$failed own-checks:pelmo_mmp_1150"; \
	$(MAKE) equivalence-final-eco2 || failed="$$failed equivalence:pelmo_mmp_eco2"; \
	$(MAKE) equivalence-final-1150 || failed="$$failed equivalence:pelmo_mmp_1150"; \
	$(MAKE) equivalence-planted-eco2 || failed="$$failed equivalence:planted"; \
	$(MAKE) eco2-bench-before scrub-bench-before || failed="$$failed bench:before"; \
	$(MAKE) scrub-bench || failed="$$failed bench:scrub"; \
	$(MAKE) bench-eco2 bench-1150 || failed="$$failed bench:simulator"; \
	echo "sign-off runs, time and peak memory:"; \
	for level in $(LEVELS); do echo "$$level $$(cat $(BUILD)/signoff_$$level.mem || echo no figure)"; done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and every own check passed"

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/equivalence $(BUILD)/bench $(BUILD)/lint $(BUILD)/model $(BUILD)/checks
