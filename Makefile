TOP := palette_pkt
BUILD ?= build/$(TOP)
THREADS ?= 8
CLOCK_PERIOD_NS := 7.30
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
PYTHON_EXE ?= python3

# the specification's utilization, which the routed design must meet
UTILIZATION_MAX ?= 0.52

# outline fixed at RTL freeze: 52% utilization of the routed base, twice as wide as tall
DIE_WIDTH ?= 2790
DIE_HEIGHT ?= 1395

# empty keeps the RTL's own REPLAY_WINDOW
REPLAY_WINDOW ?=

# rtl from design.json, or every file in rtl/ until it exists
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
RTL_DEFINES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("defines") or []))' 2>/dev/null)

export OUT := $(BUILD)
export TOP THREADS CLOCK_PERIOD_NS SDC_FUNC SDC_SHIFT RTL_FILES RTL_DEFINES DIE_WIDTH DIE_HEIGHT REPLAY_WINDOW
FLOW ?= flow
export FLOW_DIR := $(FLOW)

KEYS := $(BUILD)/keys
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
SETUP := $(FLOW)/setup.tcl

# the project's own checks on the tree, the hold repair and the routed database
include scripts/signoff_checks.mk
include scripts/checks.mk
include scripts/eco.mk
include scripts/eco2.mk
include scripts/grade150.mk
include scripts/spares.mk
.DEFAULT_GOAL := all

.PHONY: ci all synth floorplan scan pdn place cts groute droute repair repair2 final gds report ci-flow early check-floorplan test-check-floorplan test-report-checks picture model clean-flow check-reset-domains test-check-reset-domains signoff own-checks signoff-power routed-picture FORCE

all: report

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
droute: $(BUILD)/8_route.odb
repair: $(BUILD)/8_repair.odb
repair2: $(BUILD)/8_repair2.odb
final: $(BUILD)/9_final.odb
gds: $(BUILD)/9_final.gds
report: $(REPORTS)/timing.txt

# a stage reruns when the content of its inputs changes: each key holds a hash of them and is
# rewritten only when that hash differs, so its date moves only then.
KEY_synth := $(RTL_FILES) $(FLOW)/synth.tcl
VARS_synth := $(TOP) $(CLOCK_PERIOD_NS) $(RTL_DEFINES) $(RTL_FILES) $(REPLAY_WINDOW)
KEY_floorplan := $(BUILD)/1_synth.v $(FLOW)/floorplan.tcl $(wildcard $(FLOW)/pins.tcl) $(SETUP) $(SDC_FUNC) $(FLOORPLAN_INPUTS)
VARS_floorplan := $(DIE_WIDTH) $(DIE_HEIGHT)
KEY_scan := $(BUILD)/2_floorplan.odb $(FLOW)/scan.tcl $(SETUP) $(SDC_FUNC)
KEY_pdn := $(BUILD)/3_scan.odb $(FLOW)/pdn.tcl $(SETUP) $(SDC_FUNC)
KEY_place := $(BUILD)/4_pdn.odb $(FLOW)/place.tcl $(FLOW)/scan_stitch.tcl $(wildcard $(FLOW)/pins.tcl $(FLOW)/spares.tcl $(FLOW)/reset_tree.tcl) $(SETUP) $(SDC_FUNC)
KEY_cts := $(BUILD)/5_place.odb $(FLOW)/cts.tcl $(FLOW)/sram_clock.tcl $(SETUP) $(SDC_FUNC)
KEY_groute := $(BUILD)/6_cts.odb $(FLOW)/groute.tcl $(FLOW)/sram_clock.tcl $(FLOW)/groute_fast.tcl $(SETUP) $(SDC_FUNC)
KEY_droute := $(BUILD)/7_groute.odb $(FLOW)/droute.tcl $(SETUP) $(SDC_FUNC)
KEY_repair := $(BUILD)/8_route.odb $(FLOW)/extract.tcl $(FLOW)/repair.tcl $(wildcard $(FLOW)/clock_correct.tcl) $(SETUP) $(SDC_FUNC)
KEY_repair2 := $(BUILD)/8_repair.odb $(FLOW)/extract.tcl $(FLOW)/eco.tcl $(SETUP) $(SDC_FUNC)
KEY_final := $(BUILD)/8_repair2.odb $(FLOW)/final.tcl $(SETUP) $(SDC_FUNC)
KEY_gds := $(BUILD)/9_final.odb
KEY_report := $(BUILD)/5_place.odb $(FLOW)/report.tcl $(SETUP) $(SDC_FUNC) $(SDC_SHIFT)

$(KEYS)/floorplan.key: $(BUILD)/1_synth.v
$(KEYS)/scan.key: $(BUILD)/2_floorplan.odb
$(KEYS)/pdn.key: $(BUILD)/3_scan.odb
$(KEYS)/place.key: $(BUILD)/4_pdn.odb
$(KEYS)/cts.key: $(BUILD)/5_place.odb
$(KEYS)/groute.key: $(BUILD)/6_cts.odb
$(KEYS)/report.key: $(BUILD)/5_place.odb
$(KEYS)/droute.key: $(BUILD)/7_groute.odb
$(KEYS)/repair.key: $(BUILD)/8_route.odb
$(KEYS)/repair2.key: $(BUILD)/8_repair.odb
$(KEYS)/final.key: $(BUILD)/8_repair2.odb
$(KEYS)/gds.key: $(BUILD)/9_final.odb

$(KEYS)/%.key: FORCE
	@mkdir -p $(KEYS) $(LOGS) $(REPORTS)
	@{ sha256sum $(KEY_$*); echo '$(VARS_$*) $(THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stage, log and resources; the run time and peak memory of each stage go to reports/
define stage
	@echo "stage $(1)"
	@/usr/bin/time -f 'elapsed_s %e\npeak_memory_mb %M' -o $(REPORTS)/$(1)_resources.txt $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -30 $(LOGS)/$(1).log; echo "stage $(1) failed, see $(LOGS)/$(1).log"; exit 1; }
	@awk '/peak_memory_mb/ {$$2 = int($$2 / 1024)} {print}' $(REPORTS)/$(1)_resources.txt > $(REPORTS)/$(1)_resources.tmp \
	  && mv $(REPORTS)/$(1)_resources.tmp $(REPORTS)/$(1)_resources.txt
endef

$(BUILD)/1_synth.v: $(KEYS)/synth.key
	$(call stage,synth,$(YOSYS) -c $(FLOW)/synth.tcl)

$(BUILD)/2_floorplan.odb: $(KEYS)/floorplan.key
	$(call stage,floorplan,$(OPENROAD) -no_init -exit $(FLOW)/floorplan.tcl)

$(BUILD)/3_scan.odb: $(KEYS)/scan.key
	$(call stage,scan,$(OPENROAD) -no_init -exit $(FLOW)/scan.tcl)

$(BUILD)/4_pdn.odb: $(KEYS)/pdn.key
	$(call stage,pdn,$(OPENROAD) -no_init -exit $(FLOW)/pdn.tcl)

$(BUILD)/5_place.odb: $(KEYS)/place.key
	$(call stage,place,$(OPENROAD) -no_init -exit $(FLOW)/place.tcl)

$(BUILD)/6_cts.odb: $(KEYS)/cts.key
	$(call stage,cts,$(OPENROAD) -no_init -exit $(FLOW)/cts.tcl)

$(BUILD)/7_groute.odb: $(KEYS)/groute.key
	$(call stage,groute,$(OPENROAD) -no_init -exit $(FLOW)/groute.tcl)
	$(call stage,groute_fast,$(OPENROAD) -no_init -exit $(FLOW)/groute_fast.tcl)

$(BUILD)/8_route.odb: $(KEYS)/droute.key
	$(call stage,droute,$(OPENROAD) -no_init -exit $(FLOW)/droute.tcl)

# repair on extracted wires; extraction runs in a session of its own
$(BUILD)/8_repair.odb: $(KEYS)/repair.key
	$(call stage,extract_route,env STAGE=8_route $(OPENROAD) -no_init -exit $(FLOW)/extract.tcl)
	$(call stage,repair,$(OPENROAD) -no_init -exit $(FLOW)/repair.tcl)

# A second repair round on the repair stage's extracted wires. The repair stage buffers a net for
# a wire estimated from its pins, and the nets that it routes again can detour around the macros:
# on 4362054, 26 pins on 10 such nets came out over 1.2 ns at sign-off. The ECO's round
# (flow/eco.tcl) runs here with the base's own constraints: drivers of nets within 10% of the
# transition limit on extracted values are resized or buffered, hold is repaired at both corners,
# unchanged cells stay locked, and only the changed nets are routed again. Its cells are counted
# against the repair stage's database (REFERENCE). In a trial on the base of 4362054 it cleared
# all 26 pins and touched 35 cells (runs/closure_trials.rst).
$(BUILD)/8_repair2.odb: $(KEYS)/repair2.key
	$(call stage,extract_repair,env STAGE=8_repair $(OPENROAD) -no_init -exit $(FLOW)/extract.tcl)
	$(call stage,repair2,env BASE=$(BUILD) START=$(BUILD)/8_repair RESULT=8_repair2 REFERENCE=$(BUILD)/8_repair.odb \
	  SDC_ECO_FUNC=$(SDC_FUNC) $(OPENROAD) -no_init -exit $(FLOW)/eco.tcl)

$(BUILD)/9_final.odb: $(KEYS)/final.key
	$(call stage,final,$(OPENROAD) -no_init -exit $(FLOW)/final.tcl)

# GDS from the routed DEF and the kit's cell and macro layouts; the layout tool's technology
# names its LEF files by absolute path, so the DEF can be streamed from any folder. The SRAM LEF
# files also describe bit-cell views that have no layout of their own and that no design places;
# the merge would count each as an error.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

$(BUILD)/9_final.gds: $(KEYS)/gds.key
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
	$(call stage,gds,env GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/9_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# timing in both modes at both corners, each in a session of its own
REPORT_RUNS := func_slow func_fast shift_slow shift_fast

$(REPORTS)/timing.txt: $(KEYS)/report.key
	$(call stage,report_func_slow,env STAGE=5_place MODE=func CORNER=slow $(OPENROAD) -no_init -exit $(FLOW)/report.tcl)
	$(call stage,report_func_fast,env STAGE=5_place MODE=func CORNER=fast $(OPENROAD) -no_init -exit $(FLOW)/report.tcl)
	$(call stage,report_shift_slow,env STAGE=5_place MODE=shift CORNER=slow $(OPENROAD) -no_init -exit $(FLOW)/report.tcl)
	$(call stage,report_shift_fast,env STAGE=5_place MODE=shift CORNER=fast $(OPENROAD) -no_init -exit $(FLOW)/report.tcl)
	@for run in $(REPORT_RUNS); do echo "== $$run"; cat $(REPORTS)/$${run}_summary.txt; done > $@
	@grep -E '^(== |setup_wns|setup_tns|hold_wns|hold_tns|unconstrained|unmatched)' $@

# the placed design held to the floorplan and scan targets
check-floorplan: $(BUILD)/5_place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/5_place.odb $(UTILIZATION_MAX)

# the check must reject a placement whose macros, pins and cells break the plan
test-check-floorplan: $(BUILD)/5_place.odb
	$(OPENROAD) -python tests/cases/bad_floorplan/make_bad.py $(BUILD)/5_place.odb $(BUILD)/bad_floorplan.odb
	@if $(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/bad_floorplan.odb > $(LOGS)/bad_floorplan.log 2>&1; then \
	  cat $(LOGS)/bad_floorplan.log; echo "check_floorplan.py passed a bad placement"; exit 1; \
	else grep FAIL $(LOGS)/bad_floorplan.log; \
	  for check in orientation keep_outs pins scan outline; do \
	    grep -q "^FAIL $$check:" $(LOGS)/bad_floorplan.log || { echo "check_floorplan.py missed the $$check fault"; exit 1; }; \
	  done; \
	  echo "check_floorplan.py rejected the bad placement, as it must"; fi

# the report must count a constraint that matches nothing and an endpoint left untimed
test-report-checks: $(BUILD)/5_place.odb
	@mkdir -p $(BUILD)/bad_constraints/reports
	@ln -sf $(abspath $(BUILD)/5_place.odb) $(BUILD)/bad_constraints/5_place.odb
	env OUT=$(BUILD)/bad_constraints STAGE=5_place MODE=func CORNER=slow SDC_FUNC=tests/cases/bad_constraints/palette_pkt_func.sdc \
	  $(OPENROAD) -no_init -exit flow/report.tcl > $(LOGS)/bad_constraints.log 2>&1
	@grep -E '^(unmatched|unconstrained)' $(BUILD)/bad_constraints/reports/func_slow_summary.txt
	@awk '/^(unmatched_queries|unconstrained_endpoints) / {found[$$1] = $$2} \
	  END {if (found["unmatched_queries"] > 0 && found["unconstrained_endpoints"] > 0) print "the report counted both faults, as it must"; \
	  else {print "the report missed a fault"; exit 1}}' $(BUILD)/bad_constraints/reports/func_slow_summary.txt

# flow through placement for CI: fails on unconstrained endpoints, unmatched constraints,
# illegal macros, unconnected supplies and a floorplan off its targets
# an endpoint counts as unconstrained when neither mode times it at that corner.
ci-flow: report
	@awk '/^unmatched_queries / && $$2 != 0 {print FILENAME ": " $$0; bad = 1} END {exit bad}' \
	  $(foreach run,$(REPORT_RUNS),$(REPORTS)/$(run)_summary.txt)
	@for corner in slow fast; do \
	  sort $(REPORTS)/func_$${corner}_unconstrained.txt > $(REPORTS)/func_$${corner}_unconstrained.sorted; \
	  sort $(REPORTS)/shift_$${corner}_unconstrained.txt > $(REPORTS)/shift_$${corner}_unconstrained.sorted; \
	  comm -12 $(REPORTS)/func_$${corner}_unconstrained.sorted $(REPORTS)/shift_$${corner}_unconstrained.sorted \
	    > $(REPORTS)/$${corner}_unconstrained.txt; \
	  if [ -s $(REPORTS)/$${corner}_unconstrained.txt ]; then \
	    echo "unconstrained endpoints at the $$corner corner:"; head $(REPORTS)/$${corner}_unconstrained.txt; exit 1; fi; \
	done
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/5_place.odb $(UTILIZATION_MAX)
	$(MAKE) check-reset-domains test-check-reset-domains
	$(MAKE) test-check-floorplan test-report-checks

# no flop may be cleared asynchronously by the other clock domain's reset
RESET_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

check-reset-domains: $(BUILD)/1_synth.v
	$(PYTHON) scripts/check_reset_domains.py $(BUILD)/1_synth.v $(RESET_LIBS)

test-check-reset-domains:
	$(PYTHON) scripts/check_reset_domains.py tests/cases/reset_domains/good.v $(RESET_LIBS)
	@if $(PYTHON) scripts/check_reset_domains.py tests/cases/reset_domains/bad.v $(RESET_LIBS) > $(LOGS)/bad_reset_domains.log 2>&1; then \
	  cat $(LOGS)/bad_reset_domains.log; echo "check_reset_domains.py passed a bad netlist"; exit 1; \
	else tail -3 $(LOGS)/bad_reset_domains.log; echo "check_reset_domains.py rejected the bad netlist, as it must"; fi

# constraints on the placed design before routing; an early run's best verdict is SIGNOFF PARTIAL
EARLY_CONFIG ?= signoff/$(TOP).toml
EARLY_OUT ?= build/signoff_early

early: $(BUILD)/5_place.odb
	signoff run $(EARLY_CONFIG) --early $(BUILD)/5_place.odb --out $(EARLY_OUT)
	@grep -Eq '"verdict": *"PARTIAL"' $(EARLY_OUT)/report.json \
	  || { echo "the early run did not end in SIGNOFF PARTIAL"; exit 1; }

# picture of the placed design as it stands, without rebuilding it
PICTURE ?= $(BUILD)/5_place.png

picture:
	printf 'read_db %s\nwrite_def %s\n' $(BUILD)/5_place.odb $(BUILD)/5_place.def > $(BUILD)/write_def.tcl
	$(OPENROAD) -no_init -exit $(BUILD)/write_def.tcl > $(LOGS)/write_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/5_place.def $(PICTURE) \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# picture of the routed layout for the README, written from the final GDS
routed-picture: $(BUILD)/9_final.gds
	$(PYTHON_EXE) scripts/routed_picture.py $(BUILD)/9_final.gds runs/final_layout.png --lyp $(PLATFORM_DIR)/sg13g2.lyp --width 1600

model:
	$(MAKE) -C model

# every result from the sources: the flow to GDS, the whole sign-off run with its figures
# recorded, and the project's own checks on the final database and netlist
SIGNOFF_CORES ?= 8
SIGNOFF_OUT ?= build/signoff/$(TOP)

# Every revision is signed off and checked even when the one below it fails, since each ECO
# starts from whatever routed database there is. A failed build skips only the sign-off of the
# revisions that it would have made. The base's sign-off runs beside the ECO builds on 7 cores
# next to the flow's 8 threads. Once it has ended, the two ECOs' sign-off runs follow one after
# the other on 7 cores beside the 150 MHz grade's build (its own synthesis, on its own pinned
# thread count) and the hand-off views, which read only routed views; so no two sign-off runs
# record at once. Each background run's output is logged and shown once it ends. The grade is
# signed off last against the production layout.
BASE_SIGNOFF_CORES ?= 7
ECO_SIGNOFF_CORES ?= 7
signoff: $(BUILD)/9_final.gds
	status=0; mkdir -p $(LOGS); \
	signoff run signoff/$(TOP).toml -j $(BASE_SIGNOFF_CORES) --out $(SIGNOFF_OUT) --record > $(LOGS)/signoff.log 2>&1 & base=$$!; \
	$(MAKE) eco; built=$$?; \
	if [ $$built = 0 ]; then $(MAKE) eco2; built2=$$?; else built2=1; fi; \
	wait $$base || status=1; cat $(LOGS)/signoff.log; \
	( ecos=0; \
	  if [ $$built = 0 ]; then $(MAKE) signoff-eco SIGNOFF_CORES=$(ECO_SIGNOFF_CORES) || ecos=1; \
	  else echo "the ECO revision was not built"; ecos=1; fi; \
	  if [ $$built2 = 0 ]; then $(MAKE) signoff-eco2 SIGNOFF_CORES=$(ECO_SIGNOFF_CORES) || ecos=1; \
	  else echo "the 1.1 ECO revision was not built"; ecos=1; fi; \
	  exit $$ecos ) > $(LOGS)/signoff_eco.log 2>&1 & ecos=$$!; \
	$(MAKE) grade150; built150=$$?; \
	$(MAKE) -k handoff || status=1; \
	wait $$ecos || status=1; cat $(LOGS)/signoff_eco.log; \
	if [ $$built150 = 0 ]; then $(MAKE) signoff-grade150 || status=1; \
	else echo "the 150 MHz grade was not built"; status=1; fi; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) -k check-eco || status=1; \
	$(MAKE) -k check-eco2 || status=1; \
	$(MAKE) grade150-own-checks || status=1; \
	exit $$status

# sign-off's feed points follow the TopMetal1 straps, so they are written again after an outline change
signoff-power: $(BUILD)/4_pdn.odb
	$(MAKE) power-sources CHECK_DB=$(BUILD)/4_pdn.odb
	cp $(CHECK_OUT)/power_sources.toml signoff/$(TOP).power.toml

# every check runs even when an earlier one fails
own-checks: $(BUILD)/9_final.odb
	status=0; \
	$(MAKE) -k check-reset-domains signoff-checks scan-shift xcheck \
	  XCHECK_NETLIST=$(BUILD)/9_final.v SCAN_NETLIST=$(BUILD)/9_final.v || status=1; \
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/9_final.odb $(UTILIZATION_MAX) || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

# the README's test command: sign-off checks on the sources, the flow through placement, early sign-off
ci:
	bash scripts/ci.sh
