TOP := flagfish_ckpt
THREADS ?= 8

REPO := $(CURDIR)
BUILD_DIR := $(REPO)/build/$(TOP)
PLATFORM_DIR := $(REPO)/build/platform/asap7
SIGNOFF_DIR := $(REPO)/build/signoff

export TOP THREADS REPO BUILD_DIR PLATFORM_DIR
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit -threads $(THREADS)

# The delivered sources are the frozen ones with the patches in eco/ applied in
# order, in a copy under build/. Synthesis and the own checks read their RTL,
# scripts and cases from that copy (SRC), and the final database from LAYOUT_DIR.
# The copy leaves out the exclusion check's planted netlist, which would
# otherwise fail that check on build/.
PATCHED_DIR := $(REPO)/build/$(TOP)_patched
TREE := $(PATCHED_DIR)/tree
PATCHES := eco/error_status.patch eco/queued_abort.patch
TREE_SOURCES := design.json rtl tb model sim constraints scripts tests

SRC ?= $(TREE)
LAYOUT_DIR ?= $(BUILD_DIR)
SRC_RTL = $(addprefix $(SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SRC)/design.json))
SDC := $(wildcard constraints/*.sdc)
COMMON := flow/common.tcl

.PHONY: tree all platform synth floorplan pdn place cts grt route eco slew final check-exclusion test-exclusion check-floorplan test-floorplan \
	check-slvt test-slvt check-clocked test-clocked test-place-stops views test-views scan-sim test-scan-sim test-scan-order xprop xprop-final test-xprop test-xprop-final latency test-latency clock-report test-sdc bench signoff signoff-run signoff-steps function early ci clean FORCE

all: place

# stages run again when the content of their inputs changes, not their dates
# (the temporary name carries the shell's process number, since CI runs makes side by side)
STAMP = @mkdir -p $(@D); sha256sum $(1) > $@.$$$$.new; if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# technology set-up
$(REPO)/build/platform.inputs: FORCE
	$(call STAMP,flow/setup_platform.tcl)

$(PLATFORM_DIR)/.done: $(REPO)/build/platform.inputs
	tclsh flow/setup_platform.tcl
	touch $@

platform: $(PLATFORM_DIR)/.done

# patched copy of the frozen sources, and its design file for the sign-off command
$(PATCHED_DIR)/tree.inputs: FORCE
	$(call STAMP,$(PATCHES) $(shell find $(TREE_SOURCES) -type f | sort))

$(TREE)/.done: $(PATCHED_DIR)/tree.inputs
	rm -rf $(TREE) && mkdir -p $(TREE)
	cp -r $(TREE_SOURCES) $(TREE)/
	rm -r $(TREE)/tests/cases/exclusion
	for patch in $(PATCHES); do patch -d $(TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(TREE)/design.json build/$(TOP)_patched/tree/ $(PATCHED_DIR)/design.json
	touch $@

tree: $(TREE)/.done

# synthesis of the patched copy
$(BUILD_DIR)/synth.inputs: $(TREE)/.done FORCE
	$(call STAMP,$(SRC_RTL) flow/synth.tcl)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.inputs $(PLATFORM_DIR)/.done
	REPO=$(TREE) yosys -c flow/synth.tcl > $(BUILD_DIR)/1_synth.log 2>&1 || (tail -30 $(BUILD_DIR)/1_synth.log; exit 1)

synth: $(BUILD_DIR)/1_synth.v

# floorplan, power grid, placement
$(BUILD_DIR)/floorplan.inputs: FORCE
	$(call STAMP,flow/floorplan.tcl $(COMMON) $(SDC))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.inputs $(BUILD_DIR)/1_synth.v
	$(OPENROAD) flow/floorplan.tcl > $(BUILD_DIR)/2_floorplan.log 2>&1 || (tail -30 $(BUILD_DIR)/2_floorplan.log; exit 1)

$(BUILD_DIR)/pdn.inputs: FORCE
	$(call STAMP,flow/pdn.tcl $(COMMON))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.inputs $(BUILD_DIR)/2_floorplan.odb
	$(OPENROAD) flow/pdn.tcl > $(BUILD_DIR)/3_pdn.log 2>&1 || (tail -30 $(BUILD_DIR)/3_pdn.log; exit 1)

# PLACE_MODE=quick (CI) places without the placer's timing-driven mode; its
# script then joins the stamp, so that a later timing-driven run places again
PLACE_MODE ?= timing
PLACE_SCRIPT_timing := flow/place.tcl
PLACE_SCRIPT_quick := flow/place_quick.tcl
PLACE_SCRIPT := $(or $(PLACE_SCRIPT_$(PLACE_MODE)),$(error PLACE_MODE is $(PLACE_MODE), expected timing or quick))

$(BUILD_DIR)/place.inputs: FORCE
	$(call STAMP,flow/place.tcl flow/place_stops.tcl $(wildcard flow/scan_*.tcl) $(COMMON) $(SDC) $(filter-out flow/place.tcl,$(PLACE_SCRIPT)))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.inputs $(BUILD_DIR)/3_pdn.odb
	$(OPENROAD) $(PLACE_SCRIPT) > $(BUILD_DIR)/4_place.log 2>&1 || (tail -30 $(BUILD_DIR)/4_place.log; exit 1)

floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

# clock tree, routing, final database
$(BUILD_DIR)/cts.inputs: FORCE
	$(call STAMP,flow/cts.tcl $(COMMON) $(SDC))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/cts.inputs $(BUILD_DIR)/4_place.odb
	$(OPENROAD) flow/cts.tcl > $(BUILD_DIR)/5_cts.log 2>&1 || (tail -30 $(BUILD_DIR)/5_cts.log; exit 1)

$(BUILD_DIR)/grt.inputs: FORCE
	$(call STAMP,flow/global_route.tcl $(COMMON) $(SDC))

$(BUILD_DIR)/6_grt.odb: $(BUILD_DIR)/grt.inputs $(BUILD_DIR)/5_cts.odb
	$(OPENROAD) flow/global_route.tcl > $(BUILD_DIR)/6_grt.log 2>&1 || (tail -30 $(BUILD_DIR)/6_grt.log; exit 1)

$(BUILD_DIR)/route.inputs: FORCE
	$(call STAMP,flow/route.tcl $(COMMON))

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/route.inputs $(BUILD_DIR)/6_grt.odb
	$(OPENROAD) flow/route.tcl > $(BUILD_DIR)/6_route.log 2>&1 || (tail -30 $(BUILD_DIR)/6_route.log; exit 1)

$(BUILD_DIR)/eco.inputs: FORCE
	$(call STAMP,flow/eco.tcl $(COMMON) $(SDC))

$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/eco.inputs $(BUILD_DIR)/6_route.odb
	ECO_STEP=extract $(OPENROAD) flow/eco.tcl > $(BUILD_DIR)/6_eco_extract.log 2>&1 || (tail -30 $(BUILD_DIR)/6_eco_extract.log; exit 1)
	ECO_STEP=swap $(OPENROAD) flow/eco.tcl > $(BUILD_DIR)/6_eco.log 2>&1 || (tail -30 $(BUILD_DIR)/6_eco.log; exit 1)

# slew repair: nets over the limit get a copy of their driver, placed with
# every other cell locked, and only the touched nets are routed again
SLEW_DIR := $(BUILD_DIR)/slew

$(BUILD_DIR)/slew.inputs: FORCE
	$(call STAMP,flow/slew_eco.tcl flow/eco_route.tcl $(COMMON) $(SDC))

$(BUILD_DIR)/6_slew.odb: $(BUILD_DIR)/slew.inputs $(BUILD_DIR)/6_eco.odb
	@mkdir -p $(SLEW_DIR); for step in edit route splice extract finish; do \
	  case $$step in route|splice) script=flow/eco_route.tcl;; *) script=flow/slew_eco.tcl;; esac; \
	  if [ $$step = route ] && [ ! -s $(SLEW_DIR)/touched_nets.txt ]; then cp $(SLEW_DIR)/8_edit.odb $(SLEW_DIR)/8_route.odb; continue; fi; \
	  if [ $$step = splice ] && [ ! -s $(SLEW_DIR)/touched_nets.txt ]; then continue; fi; \
	  ECO_DIR=$(SLEW_DIR) ECO_STEP=$$step ECO_ROUTE_STEP=$$step $(OPENROAD) $$script > $(SLEW_DIR)/$$step.log 2>&1 || \
	    { tail -30 $(SLEW_DIR)/$$step.log; exit 1; }; \
	  grep -E "^(slew_eco|eco_route|after|before)" $(SLEW_DIR)/$$step.log; \
	done

$(BUILD_DIR)/final.inputs: FORCE
	$(call STAMP,flow/final.tcl $(COMMON))

$(BUILD_DIR)/7_final.odb: $(BUILD_DIR)/final.inputs $(BUILD_DIR)/6_slew.odb
	$(OPENROAD) flow/final.tcl > $(BUILD_DIR)/7_final.log 2>&1 || (tail -30 $(BUILD_DIR)/7_final.log; exit 1)

# The technology file finds its LEFs from the DEF's folder, and a GDS streamed
# without them loses its vias with only a warning, so a run-time copy names
# every LEF by its full path. The macro has no layout and stays an empty cell.
GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x28.lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_SL_220121a.gds)

$(REPO)/build/%/7_final.gds: $(REPO)/build/%/7_final.odb
	sed -e 's#<lef-files>.*</lef-files>#$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)#' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(@D)/asap7.lyt
	GDS_ALLOW_EMPTY=fakeram7_64x28 klayout -zz -rd design_name=$(TOP) -rd in_def=$(@D)/7_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd tech_file=$(@D)/asap7.lyt -rd layer_map= -rd seal_file= \
	  -rd out_file=$(@D)/7_final.new.gds -r $(FLOW_HOME)/util/def2stream.py > $(@D)/7_final_gds.log 2>&1 || \
	  (tail -30 $(@D)/7_final_gds.log; exit 1)
	mv $(@D)/7_final.new.gds $@

cts: $(BUILD_DIR)/5_cts.odb
grt: $(BUILD_DIR)/6_grt.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_eco.odb
slew: $(BUILD_DIR)/6_slew.odb
final: $(BUILD_DIR)/7_final.odb $(BUILD_DIR)/7_final.gds

# hand-off views: GDS, abstract, parasitics and netlists, then the constraints
# of each mode and a timing model per mode and corner
VIEWS_DIR := $(LAYOUT_DIR)/views
LAYOUT_VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .spef .v _pg.v)
MODEL_VIEWS := $(foreach model,func_ss func_ff shift_ss shift_ff,$(VIEWS_DIR)/$(TOP)_$(model).lib)
SDC_VIEWS := $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
VIEWS := $(VIEWS_DIR)/$(TOP).gds $(LAYOUT_VIEWS) $(MODEL_VIEWS) $(SDC_VIEWS)

$(LAYOUT_DIR)/views.inputs: FORCE
	$(call STAMP,flow/views.tcl flow/views_gds.py $(COMMON) $(SDC))

$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/7_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(LAYOUT_VIEWS) &: $(LAYOUT_DIR)/views.inputs $(LAYOUT_DIR)/7_final.odb
	mkdir -p $(VIEWS_DIR)
	BUILD_DIR=$(LAYOUT_DIR) VIEWS_STEP=layout $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/layout.log 2>&1 || (tail -30 $(VIEWS_DIR)/layout.log; exit 1)

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP).spef
	BUILD_DIR=$(LAYOUT_DIR) VIEWS_STEP=model VIEWS_MODEL=$* $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || (tail -30 $(VIEWS_DIR)/$*.log; exit 1)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP).spef
	BUILD_DIR=$(LAYOUT_DIR) VIEWS_STEP=sdc VIEWS_MODE=$* $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 || (tail -30 $(VIEWS_DIR)/sdc_$*.log; exit 1)

views: $(TREE)/.done $(VIEWS)
	BUILD_DIR=$(LAYOUT_DIR) VIEWS_STEP=check $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/check.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|views)" $(VIEWS_DIR)/check.log; exit $$status

test-views: $(TREE)/.done $(VIEWS)
	tclsh $(SRC)/tests/cases/views/damage.tcl $(VIEWS_DIR) $(TOP) $(LAYOUT_DIR)/views_bad
	BUILD_DIR=$(LAYOUT_DIR) VIEWS_CHECK_DIR=$(LAYOUT_DIR)/views_bad VIEWS_STEP=check $(OPENROAD) flow/views.tcl \
	  > $(LAYOUT_DIR)/views_bad.log 2>&1; test $$? -ne 0
	while read -r line; do grep -qF -- "$$line" $(LAYOUT_DIR)/views_bad.log || \
	  { echo "missing: $$line"; exit 1; }; done < $(SRC)/tests/cases/views/expected.txt

# own checks, each also seen to fail on a planted bad input; CHECK_ODB names the database
CHECK_ODB ?= $(BUILD_DIR)/4_place.odb

check-exclusion: $(TREE)/.done $(BUILD_DIR)/4_place.odb
	tclsh $(SRC)/scripts/check_exclusion.tcl build

test-exclusion:
	tclsh scripts/check_exclusion.tcl tests/cases/exclusion; test $$? -eq 1

check-floorplan: $(TREE)/.done $(CHECK_ODB)
	FLOORPLAN_ODB=$(CHECK_ODB) SCAN_CHAINS=$(SCAN_CHAINS) $(OPENROAD) $(SRC)/scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|floorplan)" $(LAYOUT_DIR)/check_floorplan.log; exit $$status

test-floorplan: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) tests/cases/floorplan/damage.tcl > $(BUILD_DIR)/floorplan_bad.log 2>&1
	FLOORPLAN_ODB=$(BUILD_DIR)/floorplan_bad.odb FLOW_SETTINGS=tests/cases/floorplan/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan_bad.log 2>&1; test $$? -ne 0
	while read -r line; do grep -qF -- "$$line" $(BUILD_DIR)/check_floorplan_bad.log || \
	  { echo "missing: $$line"; exit 1; }; done < tests/cases/floorplan/expected.txt

test-sdc: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) tests/cases/sdc/read_unmatched.tcl > $(BUILD_DIR)/sdc_bad.log 2>&1; test $$? -ne 0
	grep -F "match nothing" $(BUILD_DIR)/sdc_bad.log

test-place-stops: $(BUILD_DIR)/4_place.odb
	STOPS_ODB=$(BUILD_DIR)/4_place.odb $(OPENROAD) tests/cases/place_stops/damage.tcl > $(BUILD_DIR)/place_stops_bad.log 2>&1; test $$? -ne 0
	while read -r line; do grep -qF -- "$$line" $(BUILD_DIR)/place_stops_bad.log || \
	  { echo "missing: $$line"; exit 1; }; done < tests/cases/place_stops/expected.txt

# every register clocked in both modes
check-clocked: $(TREE)/.done $(CHECK_ODB)
	for mode in func shift; do \
	  CLOCKED_ODB=$(CHECK_ODB) CLOCKED_SDC=$(SRC)/constraints/$(TOP)_$$mode.sdc $(OPENROAD) $(SRC)/scripts/check_clocked.tcl \
	    > $(LAYOUT_DIR)/check_clocked_$$mode.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|clocked)" $(LAYOUT_DIR)/check_clocked_$$mode.log; test $$status -eq 0 || exit 1; \
	done

test-clocked: $(CHECK_ODB)
	CLOCKED_ODB=$(CHECK_ODB) CLOCKED_SDC=tests/cases/clocked/shift_port_case.sdc $(OPENROAD) scripts/check_clocked.tcl \
	  > $(BUILD_DIR)/check_clocked_bad.log 2>&1; test $$? -ne 0
	grep -F "without a clock" $(BUILD_DIR)/check_clocked_bad.log

check-slvt: $(TREE)/.done $(CHECK_ODB)
	$(OPENROAD) -db $(CHECK_ODB) $(SRC)/scripts/slvt_share.tcl

test-slvt:
	tclsh scripts/slvt_share.tcl tests/cases/slvt_share/mostly_slvt.v; test $$? -eq 1

# clock insertion delay and spread by branch on the final database, from the views' extraction
clock-report: $(TREE)/.done $(LAYOUT_DIR)/7_final.odb $(VIEWS_DIR)/$(TOP).spef
	CLOCK_ODB=$(LAYOUT_DIR)/7_final.odb CLOCK_SPEF=$(VIEWS_DIR)/$(TOP).spef $(OPENROAD) $(SRC)/scripts/clock_report.tcl \
	  > $(LAYOUT_DIR)/clock_report.log 2>&1; status=$$?; grep -E "^(clock|Error)" $(LAYOUT_DIR)/clock_report.log; exit $$status

# scan shift through every chain, and no unknown control output after reset
SCAN_NETLIST ?= $(LAYOUT_DIR)/7_final.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt

scan-sim: $(TREE)/.done $(LAYOUT_DIR)/7_final.odb
	tclsh $(SRC)/scripts/scan_shift_sim.tcl -work $(LAYOUT_DIR)/scan_sim $(SCAN_NETLIST) $(SCAN_CHAINS)

test-scan-sim: $(TREE)/.done $(LAYOUT_DIR)/7_final.odb
	tclsh $(SRC)/tests/cases/scan_shift/break_chain.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(LAYOUT_DIR)/scan_bad/broken.v
	tclsh $(SRC)/scripts/scan_shift_sim.tcl -work $(LAYOUT_DIR)/scan_bad $(LAYOUT_DIR)/scan_bad/broken.v $(SCAN_CHAINS) \
	  > $(LAYOUT_DIR)/scan_bad.log; status=$$?; cat $(LAYOUT_DIR)/scan_bad.log; test $$status -eq 1
	grep -E "^chain 3 .* FAIL$$" $(LAYOUT_DIR)/scan_bad.log

test-scan-order: $(TREE)/.done $(LAYOUT_DIR)/7_final.odb
	tclsh $(SRC)/tests/cases/scan_shift/swap_registers.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(LAYOUT_DIR)/scan_swap/swapped.v
	tclsh $(SRC)/scripts/scan_shift_sim.tcl -work $(LAYOUT_DIR)/scan_swap $(LAYOUT_DIR)/scan_swap/swapped.v $(SCAN_CHAINS) \
	  > $(LAYOUT_DIR)/scan_swap.log; status=$$?; cat $(LAYOUT_DIR)/scan_swap.log; test $$status -eq 1
	grep -E "^FAIL scan: chain 5 position [0-9]+ .* holds the data of chain 5 position [0-9]+$$" $(LAYOUT_DIR)/scan_swap.log
	grep -E "^chain 5 length ([0-9]+) \(listed \1\) inverted (yes|no) \(expected \2\) in order [0-9]+ of \1 FAIL$$" $(LAYOUT_DIR)/scan_swap.log

XPROP_SEEDS ?= 1,2,3

xprop: $(TREE)/.done
	tclsh $(SRC)/scripts/xprop_sim.tcl -work $(LAYOUT_DIR)/xprop_rtl -seeds $(XPROP_SEEDS) $(SRC_RTL)

xprop-final: $(TREE)/.done $(LAYOUT_DIR)/7_final.odb
	tclsh $(SRC)/scripts/xprop_sim.tcl -work $(LAYOUT_DIR)/xprop_final -seeds $(XPROP_SEEDS) $(SCAN_NETLIST)

test-xprop-final: $(TREE)/.done $(LAYOUT_DIR)/7_final.odb
	tclsh $(SRC)/tests/cases/xprop/cut_netlist_reset.tcl $(SCAN_NETLIST) $(LAYOUT_DIR)/xprop_final_bad/7_final_cut.v
	tclsh $(SRC)/scripts/xprop_sim.tcl -work $(LAYOUT_DIR)/xprop_final_bad -seeds 1 -idle x -cycles 100 \
	  $(LAYOUT_DIR)/xprop_final_bad/7_final_cut.v > $(LAYOUT_DIR)/xprop_final_bad.log; \
	  status=$$?; cat $(LAYOUT_DIR)/xprop_final_bad.log; test $$status -eq 1
	grep -E "^FAIL xprop: [a-z_]+ is x in cycle" $(LAYOUT_DIR)/xprop_final_bad.log

test-xprop: $(TREE)/.done
	tclsh $(SRC)/tests/cases/xprop/drop_reset.tcl $(LAYOUT_DIR)/xprop_bad
	tclsh $(SRC)/scripts/xprop_sim.tcl -work $(LAYOUT_DIR)/xprop_bad \
	  $(patsubst $(SRC)/rtl/free_list.sv,$(LAYOUT_DIR)/xprop_bad/free_list.sv,$(SRC_RTL)) > $(LAYOUT_DIR)/xprop_bad.log; \
	  status=$$?; cat $(LAYOUT_DIR)/xprop_bad.log; test $$status -eq 1
	grep -E "^FAIL xprop: [a-z_]+ is x in cycle" $(LAYOUT_DIR)/xprop_bad.log

# abort to first renamed group for every abort kind, with and without a group in stage R
latency: $(TREE)/.done
	tclsh $(SRC)/scripts/abort_latency.tcl -work $(LAYOUT_DIR)/latency $(SRC_RTL)

# renaming held one, two and thirty more cycles after a restore
test-latency: $(TREE)/.done
	rm -f $(LAYOUT_DIR)/latency_bad.log
	for stages in 1 2 30; do \
	  tclsh $(SRC)/tests/cases/latency/late_restore.tcl $$stages $(LAYOUT_DIR)/latency_bad_$$stages || exit 1; \
	  tclsh $(SRC)/scripts/abort_latency.tcl -work $(LAYOUT_DIR)/latency_bad_$$stages \
	    $(patsubst $(SRC)/rtl/abort_sequencer.sv,$(LAYOUT_DIR)/latency_bad_$$stages/abort_sequencer.sv,$(SRC_RTL)) \
	    > $(LAYOUT_DIR)/latency_bad_$$stages.log; status=$$?; cat $(LAYOUT_DIR)/latency_bad_$$stages.log; \
	  cat $(LAYOUT_DIR)/latency_bad_$$stages.log >> $(LAYOUT_DIR)/latency_bad.log; test $$status -eq 1 || exit 1; \
	done
	while read -r line; do grep -qF -- "$$line" $(LAYOUT_DIR)/latency_bad.log || \
	  { echo "missing: $$line"; exit 1; }; done < $(SRC)/tests/cases/latency/expected.txt

# sign-off command
bench: $(TREE)/.done
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(SIGNOFF_DIR)/bench

function: $(TREE)/.done
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

early: $(TREE)/.done $(BUILD_DIR)/4_place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD_DIR)/4_place.odb

# the landing test: the function checks, the flow through placement and the own checks
# The patched copy is made first. The function checks then run beside the
# flow, and the checks of the placed database side by side once it is
# written. Each step logs to build/ci.
# CI places without the timing-driven mode (PLACE_MODE=quick), which none of
# its checks needs.
CI_FUNCTION_STEPS := function xprop test-xprop latency test-latency test-exclusion test-slvt
CI_FLOW_STEPS := platform place
CI_PLACED_STEPS := check-exclusion test-sdc test-place-stops early check-floorplan test-floorplan check-slvt \
	check-clocked test-clocked
CI_DIR := $(REPO)/build/ci

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); \
	step() { start=$$(date +%s); \
	  if $(MAKE) --no-print-directory PLACE_MODE=quick $$1 > $(CI_DIR)/$$1.log 2>&1; then result=passed; else result=FAILED; fi; \
	  echo "ci step $$1 $$result in $$(( $$(date +%s) - start )) s" | tee $(CI_DIR)/$$1.result; }; \
	step tree; \
	( for name in $(CI_FUNCTION_STEPS); do step $$name; done ) & \
	( for name in $(CI_FLOW_STEPS); do step $$name; done; \
	  if grep -q passed $(CI_DIR)/place.result; then \
	    for name in $(CI_PLACED_STEPS); do step $$name & done; wait; \
	  fi ) & \
	wait; \
	pass=0; fail=0; \
	for name in tree $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS) $(CI_PLACED_STEPS); do \
	  if grep -qs passed $(CI_DIR)/$$name.result; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "ci step $$name failed or did not run, last lines of its log:"; \
	    tail -20 $(CI_DIR)/$$name.log 2>/dev/null; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; test $$fail -eq 0

# The sign-off run: the patched copy from synthesis to GDS, then the command
# with its record beside the own checks on the final database. The exclusion
# check reads every file under build/, so it runs once the command has written
# its folder. Every step runs, and the run fails if any did.
SIGNOFF_CHECKS := latency check-floorplan check-slvt check-clocked scan-sim test-scan-sim \
	test-scan-order xprop xprop-final test-xprop test-xprop-final views test-views clock-report

signoff-run: $(BUILD_DIR)/7_final.odb $(BUILD_DIR)/7_final.gds
	signoff run signoff/$(TOP).toml --record -j $(THREADS)

signoff:
	@mkdir -p $(REPO)/build
	@/usr/bin/time -v -o $(REPO)/build/signoff_time.txt $(MAKE) --no-print-directory signoff-steps; status=$$?; \
	  grep -E "Elapsed|Maximum resident" $(REPO)/build/signoff_time.txt; exit $$status

signoff-steps:
	@results=$(REPO)/build/signoff_steps.txt; rm -f $$results; \
	run() { start=$$(date +%s); label=$$1; shift; \
	  if "$$@"; then result=passed; else result=FAILED; fi; \
	  echo "signoff step $$label $$result in $$(( $$(date +%s) - start )) s" | tee -a $$results; }; \
	release() { for step in "$$@"; do run $$step $(MAKE) --no-print-directory CHECK_ODB=$(BUILD_DIR)/7_final.odb $$step; done; }; \
	release final; \
	release signoff-run & recording=$$!; \
	release $(SIGNOFF_CHECKS); \
	wait $$recording; \
	release check-exclusion; \
	pass=$$(grep -c " passed in " $$results); fail=$$(grep -c " FAILED in " $$results); \
	echo "signoff: $$pass passed, $$fail failed"; test $$fail -eq 0

clean:
	rm -rf $(BUILD_DIR) $(PATCHED_DIR) $(PLATFORM_DIR) $(REPO)/build/platform.inputs

FORCE:
