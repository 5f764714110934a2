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

.PHONY: synth floorplan pdn global-place place cts global-route route final ci-flow check-floorplan check-floorplan-cases pin-moves times
.PHONY: model-test bench early xcheck test check-targets check-targets-cases signoff netlist scan-flush scan-flush-fault scan-flush-final \
	signoff-command scan-flush-fault-final xcheck-final
.PHONY: do-synth do-floorplan do-pdn do-global-place do-place do-cts do-global-route do-route do-final
.PHONY: eco do-eco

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
	    flow/port_buffers.tcl flow/tap_banks.py flow/global_place.tcl flow/scan_stitch.py flow/scan_domains.py flow/place_check.tcl flow/layout_checks.py constraints/lto_func.sdc \
	  --vars 'PLACE_*' 'SCAN_*' --outputs $(BUILD)/place/2_stitched.odb \
	  -- $(MAKE) --no-print-directory do-global-place

do-global-place:
	mkdir -p $(BUILD)/place
	$(OPENROAD) flow/port_buffers.tcl | tee $(BUILD)/place/0_buffers.log
	$(OPENDB) flow/tap_banks.py $(BUILD)/place/0_buffered.odb $(BUILD)/place/0_banks.odb \
	  $(BUILD)/place/tap_banks.txt | tee $(BUILD)/place/0_banks.log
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

cts: place
	@$(STAGE) cts --dir $(BUILD)/cts \
	  --inputs $(BUILD)/place/lto.odb flow/corners.tcl $(COMMON) flow/clock_trunk.py flow/clock_tree.tcl \
	    flow/post_cts.tcl flow/scan_nets.tcl constraints/lto_func.sdc constraints/lto_shift.sdc \
	    $(if $(filter 1,$(CTS_SHIFT_HOLD)),flow/shift_hold.tcl constraints/lto_shift.sdc) \
	  --vars 'CTS_*' 'PLACE_*' FLOORPLAN_HALO --outputs $(BUILD)/cts/lto.odb -- $(MAKE) --no-print-directory do-cts

# The kit's clock gates pass no rising edge in OpenSTA while SE is held at 1
# (the arc's condition reads "(ENA) + (!ENA * SE)"), so shift mode's gated
# registers would go untimed. Shift timing reads a run-time copy of the flop
# views without that condition, as signoff does. $(1) is the copy's folder.
define gate_arc_libs
	rm -rf $(1) && mkdir -p $(1) && ln -s $(LIB_DIR)/* $(1)/
	for vt in LVT RVT SLVT; do for file in $(LIB_DIR)/asap7sc7p5t_SEQ_$${vt}_*.lib; do \
	  copy=$(1)/$$(basename $$file); rm $$copy; \
	  sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $$file > $$copy; \
	  if cmp -s $$file $$copy; then echo "$$file: no clock gate arc to release"; exit 1; fi; \
	done; done
endef

do-cts:
	mkdir -p $(BUILD)/cts
	$(OPENDB) flow/clock_trunk.py $(BUILD)/place/lto.odb $(BUILD)/cts/1_trunk.odb \
	  | tee $(BUILD)/cts/1_trunk.log
	$(OPENROAD) flow/clock_tree.tcl | tee $(BUILD)/cts/2_tree.log
	$(OPENROAD) flow/post_cts.tcl | tee $(BUILD)/cts/4_repair.log
	SCAN_NETS_IN=$(BUILD)/cts/4_repaired.odb SCAN_NETS_OUT=$(BUILD)/cts/5_scan_nets.odb \
	  $(OPENROAD) flow/scan_nets.tcl | tee $(BUILD)/cts/5_scan_nets.log
ifeq ($(CTS_SHIFT_HOLD),1)
	$(call gate_arc_libs,$(BUILD)/cts/lib)
	LIB_DIR=$(BUILD)/cts/lib $(OPENROAD) flow/shift_hold.tcl | tee $(BUILD)/cts/6_shift_hold.log
else
	cp $(BUILD)/cts/5_scan_nets.odb $(BUILD)/cts/lto.odb
endif

global-route: cts
	@$(STAGE) global_route --dir $(BUILD)/route \
	  --inputs $(BUILD)/cts/lto.odb flow/corners.tcl $(COMMON) flow/global_route.tcl constraints/lto_func.sdc \
	  --vars 'ROUTE_*' 'CTS_*' 'PLACE_*' --outputs $(BUILD)/route/2_repaired.odb \
	  -- $(MAKE) --no-print-directory do-global-route

do-global-route:
	mkdir -p $(BUILD)/route
	$(OPENROAD) flow/global_route.tcl | tee $(BUILD)/route/1_global.log

route: global-route
	@$(STAGE) detail_route --dir $(BUILD)/route \
	  --inputs $(BUILD)/route/2_repaired.odb $(COMMON) flow/detail_route.tcl \
	  --vars 'ROUTE_*' 'DETAIL_*' --outputs $(BUILD)/route/lto.odb -- $(MAKE) --no-print-directory do-route

# The router's memory grows little with threads (33 GB at 4, 35 GB at 8 on this
# block), so it takes more of the machine than the other stages.
THREADS_ROUTE ?= 12

do-route:
	openroad -no_splash -exit -threads $(THREADS_ROUTE) flow/detail_route.tcl | tee $(BUILD)/route/2_detail.log

# the router's attempts, each after removing the wires at pins it could not reach
export ECO_ROUTE_ATTEMPTS ?= 3

# shift hold and the electrical limits repaired on extracted parasitics, from
# the threshold-voltage stage's database, then routed
eco: $(ECO_FROM)
	@$(STAGE) eco --dir $(BUILD)/eco \
	  --inputs $(BUILD)/$(ECO_FROM)/lto.odb flow/corners.tcl $(COMMON) flow/eco.tcl constraints/lto_func.sdc constraints/lto_shift.sdc \
	  --vars 'ROUTE_*' 'PLACE_*' 'ECO_*' --outputs $(BUILD)/eco/lto.odb \
	  -- $(MAKE) --no-print-directory do-eco

# Each routing attempt runs in a session of its own and reads the database
# that the attempt before wrote. Exit status 2 asks for another attempt.
do-eco:
	mkdir -p $(BUILD)/eco
	rm -f $(BUILD)/eco/timing_before.txt $(BUILD)/eco/timing_repaired.txt $(BUILD)/eco/timing_after.txt \
	  $(BUILD)/eco/access_pins.txt $(BUILD)/eco/1_repaired.odb $(BUILD)/eco/3_route_*.odb $(BUILD)/eco/lto.odb
	$(call gate_arc_libs,$(BUILD)/eco/lib)
	ECO_STEP=before LIB_DIR=$(BUILD)/eco/lib $(OPENROAD) flow/eco.tcl | tee $(BUILD)/eco/1_before.log
	ECO_STEP=repair LIB_DIR=$(BUILD)/eco/lib $(OPENROAD) flow/eco.tcl | tee $(BUILD)/eco/2_repair.log
	attempt=1; status=2; \
	while [ $$status -eq 2 ]; do \
	  status=0; \
	  ECO_STEP=route ECO_ATTEMPT=$$attempt LIB_DIR=$(BUILD)/eco/lib \
	    openroad -no_splash -exit -threads $(THREADS_ROUTE) flow/eco.tcl \
	    | tee $(BUILD)/eco/3_route_$$attempt.log || status=$$?; \
	  attempt=$$((attempt + 1)); \
	done; \
	exit $$status
	for mode in func shift; do \
	  ECO_STEP=check ECO_MODE=$$mode LIB_DIR=$(BUILD)/eco/lib $(OPENROAD) flow/eco.tcl > $(BUILD)/eco/4_check_$$mode.log; \
	done
	cat $(BUILD)/eco/timing_before.txt $(BUILD)/eco/timing_repaired.txt $(BUILD)/eco/timing_after.txt

# threshold-voltage swaps on the routed database: no cell moves, so no
# routing follows. Plan, apply and check run in sessions of their own (see
# flow/eco_vt.tcl), and the DEFs before and after must differ only in the
# listed masters.
.PHONY: eco_vt do-eco-vt compare-def-cases
eco_vt: route
	@$(STAGE) eco_vt --dir $(BUILD)/eco_vt \
	  --inputs $(BUILD)/route/lto.odb flow/corners.tcl $(COMMON) flow/eco_vt.tcl flow/compare_def.py constraints/lto_func.sdc \
	  --vars 'PLACE_*' 'ROUTE_*' 'ECO_VT_*' --outputs $(BUILD)/eco_vt/lto.odb -- $(MAKE) --no-print-directory do-eco-vt

do-eco-vt:
	mkdir -p $(BUILD)/eco_vt
	rm -f $(BUILD)/eco_vt/lto.odb $(BUILD)/eco_vt/lto.def $(BUILD)/eco_vt/route.def $(BUILD)/eco_vt/swaps.txt
	$(call gate_arc_libs,$(BUILD)/eco_vt/lib)
	ECO_VT_STEP=plan LIB_DIR=$(BUILD)/eco_vt/lib $(OPENROAD) flow/eco_vt.tcl | tee $(BUILD)/eco_vt/1_plan.log
	ECO_VT_STEP=apply LIB_DIR=$(BUILD)/eco_vt/lib $(OPENROAD) flow/eco_vt.tcl | tee $(BUILD)/eco_vt/2_apply.log
	$(PYTHON) flow/compare_def.py $(BUILD)/eco_vt/route.def $(BUILD)/eco_vt/lto.def $(BUILD)/eco_vt/swaps.txt \
	  | tee $(BUILD)/eco_vt/3_compare.log
	ECO_VT_STEP=check LIB_DIR=$(BUILD)/eco_vt/lib $(OPENROAD) flow/eco_vt.tcl | tee $(BUILD)/eco_vt/4_check.log
	rm -f $(BUILD)/eco_vt/route.def $(BUILD)/eco_vt/lto.def

# the DEF comparison passes its good case and fails each bad one for the reason named
compare-def-cases:
	$(PYTHON) flow/compare_def.py tests/cases/compare_def/before.def tests/cases/compare_def/good.def \
	  tests/cases/compare_def/swaps.txt > /dev/null
	@for entry in "wire_changed NETS: 1 differ" "moved changed more than its master" \
	    "unlisted cell_2 changed but is not listed" "not_variant is not a threshold-voltage variant" \
	    "missing_swap listed swaps not in the new file" "truncated no END DESIGN"; do \
	  read case says <<< "$$entry"; \
	  if output=$$($(PYTHON) flow/compare_def.py tests/cases/compare_def/before.def \
	      tests/cases/compare_def/$$case/after.def tests/cases/compare_def/$$case/swaps.txt); then \
	    echo "compare_def passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -qF "$$says" <<< "$$output" || { echo "compare_def failed $$case without '$$says'"; exit 1; }; \
	  echo "compare_def fails $$case as expected"; \
	done

# the final stage reads the ECO stage's database; FINAL_FROM = route or eco_vt
# takes an earlier one
export FINAL_FROM ?= eco

final: $(FINAL_FROM)
	@$(STAGE) final --dir $(BUILD)/final \
	  --inputs $(BUILD)/$(FINAL_FROM)/lto.odb flow/corners.tcl $(COMMON) flow/final.tcl flow/timing_view.tcl flow/routed_image.py constraints/lto_func.sdc \
	  --vars 'FINAL_*' --outputs $(BUILD)/final/lto.odb $(BUILD)/final/lto.gds \
	  -- $(MAKE) --no-print-directory do-final

KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

do-final:
	mkdir -p $(BUILD)/final
	$(OPENROAD) flow/final.tcl | tee $(BUILD)/final/1_final.log
	grep -v '^set_driving_cell' $(BUILD)/final/lto.sdc > $(BUILD)/final/lto_view.sdc
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/timing_view.tcl > $(BUILD)/final/view_$$corner.log; \
	done
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/final/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)/final
	GDS_ALLOW_EMPTY='$(FINAL_EMPTY_CELLS)' klayout -zz -rd design_name=lto -rd in_def=$(BUILD)/final/lto.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(BUILD)/final/lto.gds \
	  -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  | tee $(BUILD)/final/2_gds.log
	$(PYTHON_EXE) flow/routed_image.py $(BUILD)/final/lto.gds $(BUILD)/final/lto.png \
	  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

ci-flow: global-place

CHECKED_DB ?= $(BUILD)/place/lto.odb

check-floorplan: check-floorplan-cases
	$(OPENDB) flow/check_floorplan.py $(CHECKED_DB) $(BUILD)/synth/modules.txt

# the outline judge alone: release 1.1's die passes, release 1.0's fails
check-floorplan-cases:
	$(OPENDB) flow/check_floorplan.py --outline tests/cases/floorplan/release_1_1.txt
	@if output=$$($(OPENDB) flow/check_floorplan.py --outline tests/cases/floorplan/release_1_0.txt); then \
	  echo "check_floorplan passed release 1.0's outline"; exit 1; \
	fi; \
	grep -qF "die aspect 1.5830 outside" <<< "$$output" || { echo "check_floorplan failed release 1.0's outline without the aspect: $$output"; exit 1; }; \
	grep -qF "over 36057.7 um2" <<< "$$output" || { echo "check_floorplan failed release 1.0's outline without the area: $$output"; exit 1; }; \
	echo "check_floorplan fails release 1.0's outline as expected: $$output"

# pin list of the final database and the move table against release 1.0's
# list (doc/pins/release_1_0.txt, written by flow/pin_list.py from the final
# database of release 1.0's release run), for the integration notes
pin-moves:
	$(OPENDB) flow/pin_list.py $(BUILD)/final/lto.odb doc/pins/release_1_1.txt "the final database $(BUILD)/final/lto.odb (make pin-moves)"
	$(PYTHON) flow/pin_moves.py doc/pins/release_1_0.txt doc/pins/release_1_1.txt "Release 1.0" "Release 1.1" > doc/pin_moves.rst.new
	mv doc/pin_moves.rst.new doc/pin_moves.rst

# own measurements of the clock tree, utilization and SLVT targets
TARGETS_DB ?= $(BUILD)/final/lto.odb
TARGETS_SPEF ?= $(BUILD)/final/lto.spef
TARGETS_OUT ?= $(BUILD)/targets

check-targets:
	mkdir -p $(TARGETS_OUT)
	CLOCK_DB=$(TARGETS_DB) CLOCK_SPEF=$(TARGETS_SPEF) CLOCK_OUT=$(TARGETS_OUT) \
	  $(OPENROAD) checks/clock_report.tcl > $(TARGETS_OUT)/clock_report.log
	$(OPENDB) checks/cell_report.py $(TARGETS_DB) $(TARGETS_OUT) > $(TARGETS_OUT)/cell_report.log
	status=0; \
	$(PYTHON) checks/clock_targets.py $(TARGETS_OUT) | tee $(TARGETS_OUT)/clock_targets.txt || status=1; \
	$(PYTHON) checks/cell_targets.py $(TARGETS_OUT) | tee $(TARGETS_OUT)/cell_targets.txt || status=1; \
	exit $$status

# each judge passes its good case and fails each bad one for the reason named
check-targets-cases:
	$(PYTHON) checks/clock_targets.py tests/cases/clock_targets/good > /dev/null
	$(PYTHON) checks/cell_targets.py tests/cases/cell_targets/good > /dev/null
	@for entry in "clock late_sink FAIL  insertion" "clock share_80 FAIL  flip-flops behind" \
	    "clock untimed_enable not a finite figure" "clock no_sinks holds no sink" \
	    "cell slvt_30 FAIL  SLVT share" "cell utilization_60 FAIL  utilization"; do \
	  read judge case says <<< "$$entry"; \
	  if output=$$($(PYTHON) checks/$${judge}_targets.py tests/cases/$${judge}_targets/$$case); then \
	    echo "$${judge}_targets passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -qF "$$says" <<< "$$output" || { echo "$${judge}_targets failed $$case without '$$says'"; exit 1; }; \
	  echo "$${judge}_targets fails $$case as expected"; \
	done

# scan shift simulation through every chain of a netlist written from a database
CHECKED_NETLIST ?= $(BUILD)/netlist/lto.v

netlist:
	mkdir -p $(dir $(CHECKED_NETLIST))
	NETLIST_DB=$(CHECKED_DB) NETLIST=$(CHECKED_NETLIST) $(OPENROAD) checks/write_netlist.tcl \
	  > $(dir $(CHECKED_NETLIST))write_netlist.log

scan-flush: netlist
	$(PYTHON) checks/scan_flush.py --netlist $(CHECKED_NETLIST) --chains $(BUILD)/place/scan_chains.txt --out $(BUILD)/scan

# the same check on a copy with the scan inputs of two flops exchanged must fail on exactly those chains
scan-flush-fault: netlist
	$(PYTHON) checks/scan_flush.py --netlist $(CHECKED_NETLIST) --chains $(BUILD)/place/scan_chains.txt \
	  --out $(BUILD)/scan-fault --swap 1:100 2:100

scan-flush-final: final
	$(PYTHON) checks/scan_flush.py --netlist $(BUILD)/final/lto.v --chains $(BUILD)/place/scan_chains.txt --out $(BUILD)/scan-final

# full sign-off from a clean checkout: the flow to GDS, then side by side the
# command, the hand-off views, the trunk report and the own checks on the
# final database and netlist (about 25 minutes, against 46 one after the other
# in run 14); make -k runs every part and fails if any part fails
SIGNOFF_PARTS = signoff-command handoff trunk-report check-targets scan-flush-final scan-flush-fault-final xcheck-final

signoff: final
	$(MAKE) --no-print-directory -k -O -j$(words $(SIGNOFF_PARTS)) $(SIGNOFF_PARTS)

signoff-command: final
	signoff run signoff/lto.toml --out $(SIGNOFF_OUT)/lto

scan-flush-fault-final: final
	$(MAKE) --no-print-directory scan-flush-fault CHECKED_DB=$(BUILD)/final/lto.odb

xcheck-final: final
	$(PYTHON) checks/xcheck.py --netlist $(BUILD)/final/lto.v --out $(BUILD)/xcheck-final

# ci: model, bench, flow through global placement, early sign-off and own checks
SIGNOFF_OUT ?= build/signoff

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	signoff run signoff/lto.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

early: place
	signoff run signoff/lto.toml --early $(BUILD)/place/lto.odb --out $(SIGNOFF_OUT)/early

xcheck:
	$(PYTHON) checks/xcheck.py --out $(BUILD)/xcheck

test: model-test check-targets-cases compare-def-cases handoff-cases bench xcheck ci-flow place early check-floorplan scan-flush

times:
	@for stage in synth floorplan pdn global_place place cts global_route detail_route eco_vt eco final handoff; do \
	  file=$$(ls $(BUILD)/*/$$stage.walltime $(HANDOFF_OUT)/$$stage.walltime 2>/dev/null | head -1 || true); \
	  printf '%-14s %s s\n' $$stage "$$( [ -n "$$file" ] && cat $$file || echo -)"; \
	done

# hand-off views for the top level, each read back by checks/handoff_check.py
HANDOFF_OUT ?= $(BUILD)/handoff

.PHONY: handoff do-handoff trunk-report do-trunk-report handoff-cases

handoff: final
	@$(STAGE) handoff --dir $(HANDOFF_OUT) \
	  --inputs $(BUILD)/final/lto.odb $(BUILD)/final/lto.gds $(BUILD)/final/lto.spef flow/corners.tcl $(COMMON) \
	    flow/handoff.tcl flow/handoff_shift.tcl flow/handoff_model.tcl constraints/lto_func.sdc constraints/lto_shift.sdc \
	    checks/handoff_check.py checks/handoff_read.tcl checks/handoff_gds.py \
	  --vars 'FINAL_*' --outputs $(HANDOFF_OUT)/manifest.txt -- $(MAKE) --no-print-directory do-handoff

do-handoff:
	rm -rf $(HANDOFF_OUT)/work $(HANDOFF_OUT)/check $(HANDOFF_OUT)/constraints $(HANDOFF_OUT)/lto* \
	  $(HANDOFF_OUT)/clock_latency_* $(HANDOFF_OUT)/manifest.txt
	mkdir -p $(HANDOFF_OUT)/work
	HANDOFF_OUT=$(HANDOFF_OUT) $(OPENROAD) flow/handoff.tcl > $(HANDOFF_OUT)/work/handoff.log
	HANDOFF_OUT=$(HANDOFF_OUT) $(OPENROAD) flow/handoff_shift.tcl > $(HANDOFF_OUT)/work/handoff_shift.log
	for corner in SS FF; do \
	  HANDOFF_OUT=$(HANDOFF_OUT) VIEW_CORNER=$$corner $(OPENROAD) flow/handoff_model.tcl > $(HANDOFF_OUT)/work/model_$$corner.log; \
	done
	$(PYTHON) checks/handoff_check.py $(HANDOFF_OUT) | tee $(HANDOFF_OUT)/work/check.log

# per-region core_clk trunk report at SS from the final database and its SPEF
trunk-report: final
	@$(MAKE) --no-print-directory do-trunk-report

do-trunk-report:
	mkdir -p $(HANDOFF_OUT)/clock
	CLOCK_DB=$(BUILD)/final/lto.odb CLOCK_SPEF=$(BUILD)/final/lto.spef CLOCK_OUT=$(HANDOFF_OUT)/clock \
	  $(OPENROAD) checks/clock_report.tcl > $(HANDOFF_OUT)/clock/clock_report.log
	$(PYTHON) checks/clock_targets.py --report $(HANDOFF_OUT)/clock > $(HANDOFF_OUT)/clock/trunk_report.txt
	cp $(HANDOFF_OUT)/clock/trunk_report.txt $(HANDOFF_OUT)/trunk_report.txt

# the read-back judge passes its good case and fails each bad one, a copy of
# the good case with the tables of the case's folder laid over it
HANDOFF_CASES ?= $(BUILD)/handoff-cases

handoff-cases:
	$(PYTHON) checks/handoff_check.py --judge-only tests/cases/handoff/good > /dev/null
	@for entry in "supply_on_m8 VDD is POWER with 44 shapes on M8" "missing_hold ring_in_valid has setup" \
	    "shifted_gds lto.gds: bounding box" "no_fast_model lto_FF.lib: missing or empty" \
	    "crashed_read read liberty_SS ended with 139" \
	    "reset_arcs_before_repairs core_rst_n has setup from core_clk;" \
	    "slow_tree_in_fast_model max clock tree arc of core_clk 378.27185 ps, measured 266.2 ps"; do \
	  read case says <<< "$$entry"; \
	  rm -rf $(HANDOFF_CASES)/$$case; mkdir -p $(HANDOFF_CASES)/$$case; \
	  cp -r tests/cases/handoff/good/check $(HANDOFF_CASES)/$$case/; \
	  cp tests/cases/handoff/$$case/* $(HANDOFF_CASES)/$$case/check/; \
	  if output=$$($(PYTHON) checks/handoff_check.py --judge-only $(HANDOFF_CASES)/$$case); then \
	    echo "handoff_check passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -qF "$$says" <<< "$$output" || { echo "handoff_check failed $$case without '$$says'"; exit 1; }; \
	  echo "handoff_check fails $$case as expected"; \
	done
	@if $(PYTHON) checks/clock_targets.py --report tests/cases/clock_targets/no_sinks > /dev/null; then \
	  echo "the trunk report passed the bad case no_sinks"; exit 1; \
	fi
	@echo "the trunk report fails no_sinks as expected"
