# ABOMEY-IQP build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := $(CURDIR)/flow
export FLOW_BUILD ?= build/flow
export TMPDIR ?= /tmp
B := $(FLOW_BUILD)

# Flow settings
export TAPS ?= 1
export ABC_PERIOD ?= 1000
export GATE_MIN_FLOPS ?= 4
export CORE_UTILIZATION ?= 0.54
export PLACE_DENSITY ?= 0.68
export SRAM_CLOCK_LEAD ?= 50

YOSYS := yosys -c
OPENROAD := openroad -exit -no_init -threads 8
STAMP := flow/stamp.sh
COMMON := flow/libraries.tcl flow/setup.tcl

RTL_FILES := $(strip \
    $(if $(wildcard rtl/files.f),$(shell grep -v '^\s*$$' rtl/files.f), \
    $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'), \
    $(wildcard rtl/*.sv))))

.PHONY: all synth floorplan pdn scan global_place place cts route finish ci model bench ci-flow early check-floorplan clean-flow FORCE

all: place

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
scan: $(B)/scan.odb
global_place: $(B)/global_place.odb
place: $(B)/place.odb
cts: $(B)/cts.odb
route: $(B)/route.odb
finish: $(B)/final.gds

# Unpacked Liberty views
$(B)/lib/.done:
	mkdir -p $(B)/lib
	for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,SL,R}VT_{SS,FF}_nldm_*; do \
	    name=$$(basename $$file); zcat -f $$file > $(B)/lib/$${name%%_nldm*}.lib; \
	done
	touch $@

# Content stamps
$(B)/synth.hash: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/clock_gate.v flow/libraries.tcl -- \
	    TAPS=$(TAPS) ABC_PERIOD=$(ABC_PERIOD) GATE_MIN_FLOPS=$(GATE_MIN_FLOPS)
$(B)/floorplan.hash: $(B)/synth.hash FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl $(COMMON) -- CORE_UTILIZATION=$(CORE_UTILIZATION)
$(B)/pdn.hash: $(B)/floorplan.hash FORCE
	@$(STAMP) $@ $< flow/pdn.tcl $(COMMON)
$(B)/scan.hash: $(B)/pdn.hash FORCE
	@$(STAMP) $@ $< flow/scan.tcl $(COMMON)
$(B)/global_place.hash: $(B)/scan.hash FORCE
	@$(STAMP) $@ $< flow/global_place.tcl constraints/func.sdc $(COMMON) -- PLACE_DENSITY=$(PLACE_DENSITY)
$(B)/place.hash: $(B)/global_place.hash FORCE
	@$(STAMP) $@ $< flow/place.tcl constraints/func.sdc $(COMMON)
$(B)/cts.hash: $(B)/place.hash FORCE
	@$(STAMP) $@ $< flow/cts.tcl constraints/func.sdc $(COMMON) -- SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD)
$(B)/route.hash: $(B)/cts.hash FORCE
	@$(STAMP) $@ $< flow/route.tcl constraints/func.sdc $(COMMON)
$(B)/finish.hash: $(B)/route.hash FORCE
	@$(STAMP) $@ $< flow/finish.tcl flow/gds.py $(COMMON)

# Stages
$(B)/synth.v: $(B)/synth.hash | $(B)/lib/.done
	printf '%s\n' $(RTL_FILES) > $(B)/rtl.f
	RTL_LIST=$(B)/rtl.f $(YOSYS) flow/synth.tcl > $(B)/synth.log 2>&1 || { tail -20 $(B)/synth.log; exit 1; }
	python3 flow/module_report.py $(B)/reports/synth_stat.json | tee $(B)/reports/synth_modules.txt

$(B)/floorplan.odb: $(B)/floorplan.hash | $(B)/synth.v
	$(OPENROAD) flow/floorplan.tcl > $(B)/floorplan.log 2>&1 || { tail -20 $(B)/floorplan.log; exit 1; }
	grep '^floorplan:' $(B)/floorplan.log

$(B)/%.odb: $(B)/%.hash
	$(OPENROAD) flow/$*.tcl > $(B)/$*.log 2>&1 || { tail -20 $(B)/$*.log; exit 1; }
	grep -E '^($*|scan|pdn):' $(B)/$*.log || true

$(B)/pdn.odb: | $(B)/floorplan.odb
$(B)/scan.odb: | $(B)/pdn.odb
$(B)/global_place.odb: | $(B)/scan.odb
$(B)/place.odb: | $(B)/global_place.odb
$(B)/cts.odb: | $(B)/place.odb
$(B)/route.odb: | $(B)/cts.odb

$(B)/final.gds: $(B)/finish.hash | $(B)/route.odb
	$(OPENROAD) flow/finish.tcl > $(B)/finish.log 2>&1 || { tail -20 $(B)/finish.log; exit 1; }
	klayout -zz -r flow/gds.py -rd def_file=$(B)/final.def -rd out=$@ > $(B)/gds.log 2>&1

# Continuous integration
ci:
	scripts/ci_steps.sh

# Reference model studies and vectors
model:
	python3 model/run_all.py

# Bench, coverage and mutants on the RTL
bench:
	signoff run signoff/abomey_iqp.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j 4

early: $(B)/global_place.odb
	signoff run signoff/abomey_iqp.toml --early $(B)/global_place.odb

# Flow checks for CI
ci-flow: $(B)/global_place.odb
	$(OPENROAD) flow/check_flow.tcl > $(B)/check_flow.log 2>&1 || { cat $(B)/check_flow.log | grep -v STA-1212; exit 1; }
	! grep -E '\[WARNING STA-[0-9]+\]' $(B)/check_flow.log
	grep '^check:' $(B)/check_flow.log
	CHECK_DB=$(B)/global_place.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(B)/place.odb
	CHECK_DB=$(B)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(B)

FORCE:

# Own sign-off scripts
DB ?= $(B)/final.odb

.PHONY: scan-flush reset-xcheck check-final

scan-flush: | $(B)/lib/.done
	scripts/scan_flush.sh $(DB)

reset-xcheck:
	scripts/reset_xcheck.sh

check-final:
	CHECK_DB=$(DB) $(OPENROAD) scripts/check_floorplan.tcl
