SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include flow/settings.mk

PYTHON ?= python3
PYTHON_EXE ?= python3
DESIGN_JSON ?= design.json
export BUILD ?= build/lto

RTL_FILES := $(shell $(PYTHON) -c 'import json, os; path = "$(DESIGN_JSON)"; print(" ".join(os.path.normpath(os.path.join(os.path.dirname(path), name)) for name in json.load(open(path))["files"]))')
export SYNTH_FILES = $(RTL_FILES)
export SYNTH_DIR = $(BUILD)/synth

STAGE = $(PYTHON) flow/stage.py
OPENROAD = openroad -no_splash -exit -threads $(THREADS)
OPENDB = flow/opendb.sh
COMMON = flow/libraries.tcl flow/checks.tcl flow/opendb.sh

.PHONY: synth floorplan pdn global-place place ci-flow check-floorplan times
.PHONY: model-test bench early xcheck test
.PHONY: do-synth do-floorplan do-pdn do-global-place do-place

synth:
	@$(STAGE) synth --dir $(BUILD)/synth \
	  --inputs $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/unit_report.py \
	  --vars 'SYNTH_*' COLUMNS --outputs $(BUILD)/synth/lto.v -- $(MAKE) --no-print-directory do-synth

do-synth:
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	$(PYTHON) flow/unit_report.py $(BUILD)/synth/lto.v $(BUILD)/synth/modules.txt $(LIB_DIR) \
	  | tee $(BUILD)/synth/cells_by_unit.txt

floorplan: synth
	@$(STAGE) floorplan --dir $(BUILD)/floorplan \
	  --inputs $(BUILD)/synth/lto.v $(BUILD)/synth/modules.txt $(COMMON) \
	    flow/floorplan.tcl flow/floorplan.py flow/layout_checks.py flow/tapcell.tcl flow/scan_swap.py \
	  --vars 'FLOORPLAN_*' TAP_CELL_NAME SCAN_FLOP --outputs $(BUILD)/floorplan/lto.odb \
	  -- $(MAKE) --no-print-directory do-floorplan

do-floorplan:
	mkdir -p $(BUILD)/floorplan
	$(OPENROAD) flow/floorplan.tcl | tee $(BUILD)/floorplan/1_outline.log
	$(OPENDB) flow/floorplan.py $(BUILD)/floorplan/1_outline.odb $(BUILD)/floorplan/2_macros.odb \
	  | tee $(BUILD)/floorplan/2_macros.log
	$(OPENROAD) flow/tapcell.tcl | tee $(BUILD)/floorplan/3_tapcell.log
	$(OPENDB) flow/scan_swap.py $(BUILD)/floorplan/3_tapcell.odb $(BUILD)/floorplan/lto.odb \
	  | tee $(BUILD)/floorplan/4_scan_swap.log

pdn: floorplan
	@$(STAGE) pdn --dir $(BUILD)/pdn \
	  --inputs $(BUILD)/floorplan/lto.odb $(COMMON) flow/pdn.tcl flow/layout_checks.py \
	  --vars 'PDN_*' --outputs $(BUILD)/pdn/lto.odb -- $(MAKE) --no-print-directory do-pdn

do-pdn:
	mkdir -p $(BUILD)/pdn
	$(OPENROAD) flow/pdn.tcl | tee $(BUILD)/pdn/pdn.log
	$(OPENDB) flow/layout_checks.py $(BUILD)/pdn/lto.odb --macros --supplies | tee $(BUILD)/pdn/checks.log

global-place: pdn
	@$(STAGE) global_place --dir $(BUILD)/place \
	  --inputs $(BUILD)/pdn/lto.odb $(BUILD)/synth/modules.txt $(COMMON) \
	    flow/global_place.tcl flow/scan_stitch.py flow/scan_domains.py flow/place_check.tcl flow/layout_checks.py constraints/lto_func.sdc \
	  --vars 'PLACE_*' 'SCAN_*' --outputs $(BUILD)/place/2_stitched.odb \
	  -- $(MAKE) --no-print-directory do-global-place

do-global-place:
	mkdir -p $(BUILD)/place
	$(OPENROAD) flow/global_place.tcl | tee $(BUILD)/place/1_global.log
	$(OPENDB) flow/scan_stitch.py $(BUILD)/place/1_global.odb $(BUILD)/place/2_stitched.odb \
	  $(BUILD)/synth/modules.txt $(BUILD)/place/scan_chains.txt | tee $(BUILD)/place/2_scan_stitch.log
	$(OPENROAD) flow/place_check.tcl | tee $(BUILD)/place/2_check.log
	$(OPENDB) flow/layout_checks.py $(BUILD)/place/2_stitched.odb --macros --supplies | tee -a $(BUILD)/place/2_check.log

place: global-place
	@$(STAGE) place --dir $(BUILD)/place \
	  --inputs $(BUILD)/place/2_stitched.odb $(COMMON) flow/detail_place.tcl flow/layout_image.py constraints/lto_func.sdc \
	  --vars 'PLACE_*' --outputs $(BUILD)/place/lto.odb -- $(MAKE) --no-print-directory do-place

do-place:
	$(OPENROAD) flow/detail_place.tcl | tee $(BUILD)/place/3_detail.log
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/place/outlines.tsv $(BUILD)/place/lto.png

ci-flow: global-place

CHECKED_DB ?= $(BUILD)/place/lto.odb

check-floorplan:
	$(OPENDB) flow/check_floorplan.py $(CHECKED_DB) $(BUILD)/synth/modules.txt

# ci: model, bench, flow through global placement, early sign-off and own checks
SIGNOFF_OUT ?= build/signoff

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	signoff run signoff/lto.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench

early: place
	signoff run signoff/lto.toml --early $(BUILD)/place/lto.odb --out $(SIGNOFF_OUT)/early

xcheck:
	$(PYTHON) checks/xcheck.py --out $(BUILD)/xcheck

test: model-test bench xcheck ci-flow place early check-floorplan

times:
	@for stage in synth floorplan pdn global_place place; do \
	  file=$$(ls $(BUILD)/*/$$stage.walltime 2>/dev/null | head -1); \
	  printf '%-14s %s s\n' $$stage "$$( [ -n "$$file" ] && cat $$file || echo -)"; \
	done
