# release 1.1: the acknowledge-only rule (RV-11) as a functional ECO on the production layout

ECO2 := $(TOP)_eco2
ECO2_BUILD ?= build/$(ECO2)
ECO2_SOURCES := build/$(ECO2)/src
ECO2_DESIGN := eco/design.json
ECO2_PATCHES := eco/ack_slot_rtl.patch eco/ack_slot_bench.patch
ECO2_SIGNOFF_OUT ?= build/signoff/$(ECO2)
ECO2_SHARE := 0.001

.PHONY: eco2 eco2-sources eco2-synth signoff-eco2 check-eco2 check-eco2-touched check-eco2-routed test-check-eco2 test-eco-patch test-eco2-limit picture-eco2

eco2: $(ECO2_BUILD)/9_final.gds $(ECO2_BUILD)/reports/eco2_timing.txt

# The released RTL and bench stay as they are, so that make rebuilds both 1.0 revisions from
# them. The 1.1 sources are a copy with the patches of eco/ applied.
eco2-sources: $(ECO2_SOURCES)/stamp

$(ECO2_SOURCES)/stamp: $(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp -r rtl tb $(ECO2_SOURCES)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

ECO2_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')

# the 1.1 RTL through the project's own synthesis script: the ECO's target netlist
eco2-synth: $(ECO2_BUILD)/synth/1_synth.v

$(ECO2_BUILD)/synth/1_synth.v: $(ECO2_SOURCES)/stamp $(ECO2_DESIGN) flow/synth.tcl
	@mkdir -p $(ECO2_BUILD)/synth/reports $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports
	$(call stage,eco2_synth,env OUT=$(ECO2_BUILD)/synth RTL_FILES="$(ECO2_RTL)" $(YOSYS) -c flow/synth.tcl)

$(ECO2_BUILD)/%: LOGS := $(ECO2_BUILD)/logs
$(ECO2_BUILD)/%: REPORTS := $(ECO2_BUILD)/reports

# the logic patch, derived by simulation against the target netlist and checked by re-simulation
$(ECO2_BUILD)/patch.json: $(ECO2_BUILD)/synth/1_synth.v $(ECO_BUILD)/9_final.odb scripts/eco_patch.py
	$(call stage,eco2_patch,$(OPENROAD) -python scripts/eco_patch.py $(ECO_BUILD)/9_final.odb \
	  $(ECO2_BUILD)/synth/1_synth.v --out $@)

# the patch, its placement, local repair and the route of the changed nets, in one session
$(ECO2_BUILD)/9_final.odb: $(ECO2_BUILD)/patch.json $(ECO_BUILD)/9_final_slow.spef flow/eco2.tcl $(SETUP) $(SDC_ECO_FUNC)
	$(call stage,eco2,env OUT=$(ECO2_BUILD) START=$(ECO_BUILD)/9_final PATCH=$(ECO2_BUILD)/patch.json RESULT=9_final \
	  SDC_ECO_FUNC=$(SDC_ECO_FUNC) ECO_SHARE=$(ECO2_SHARE) $(OPENROAD) -no_init -exit flow/eco2.tcl)
	@grep -E '_cells_|_wns_|_violations|rerouted|elapsed' $(ECO2_BUILD)/reports/9_final_summary.txt

$(ECO2_BUILD)/9_final.v $(ECO2_BUILD)/9_final.def $(ECO2_BUILD)/9_final.sdc: $(ECO2_BUILD)/9_final.odb ;

$(ECO2_BUILD)/9_final_slow.spef: $(ECO2_BUILD)/9_final.odb flow/extract.tcl
	$(call stage,eco2_extract,env OUT=$(ECO2_BUILD) STAGE=9_final $(OPENROAD) -no_init -exit flow/extract.tcl)

$(ECO2_BUILD)/9_final_fast.spef: $(ECO2_BUILD)/9_final_slow.spef ;

$(ECO2_BUILD)/9_final.gds: $(ECO2_BUILD)/9_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO2_BUILD)/klayout.lyt --reference-dir $(ECO2_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
	$(call stage,eco2_gds,env GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO2_BUILD)/9_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO2_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# slack and electrical figures of the patched layout on its extracted wires, as for the ECO
define eco2_timing
	$(call stage,timing_$(1),env OUT=$(ECO2_BUILD) LABEL=$(1) ODB=$(ECO2_BUILD)/9_final.odb SPEF=$(ECO2_BUILD)/9_final_$(3).spef CORNER=$(3) SDC=$(4) \
	  REPORT=$(ECO2_BUILD)/reports/timing_$(1).txt $(OPENROAD) -no_init -exit flow/eco_timing.tcl)
endef

ECO2_TIMING_RUNS := eco2_func_slow eco2_func_fast eco2_shift_slow eco2_shift_fast

$(ECO2_BUILD)/reports/eco2_timing.txt: $(ECO2_BUILD)/9_final_slow.spef flow/eco_timing.tcl $(SDC_ECO_SHIFT)
	$(call eco2_timing,eco2_func_slow,func,slow,$(SDC_ECO_FUNC))
	$(call eco2_timing,eco2_func_fast,func,fast,$(SDC_ECO_FUNC))
	$(call eco2_timing,eco2_shift_slow,shift,slow,$(SDC_ECO_SHIFT))
	$(call eco2_timing,eco2_shift_fast,shift,fast,$(SDC_ECO_SHIFT))
	cat $(foreach run,$(ECO2_TIMING_RUNS),$(ECO2_BUILD)/reports/timing_$(run).txt) > $@
	@cat $@

# hand-off views of the 1.1 production revision, with the ECO's constraints
handoff: $(HANDOFF)/$(ECO2)/views.sha256

$(HANDOFF)/$(ECO2)/views.sha256: $(ECO2_BUILD)/9_final.gds $(ECO2_BUILD)/9_final_slow.spef flow/handoff.tcl $(SDC_ECO_FUNC) $(SDC_ECO_SHIFT)
	$(call handoff_views,$(ECO2),$(ECO2_BUILD),$(SDC_ECO_FUNC),$(SDC_ECO_SHIFT))

signoff-eco2: $(ECO2_SOURCES)/stamp
	signoff run signoff/$(ECO2).toml -D eco=$(ECO_BUILD) -D eco2=$(ECO2_BUILD) -j $(SIGNOFF_CORES) --out $(ECO2_SIGNOFF_OUT) $(SIGNOFF_RECORD)

# touched instances against the production layout from sign-off's frozen figures (at most 0.1%),
# every untouched cell in its place, and the hold-buffer area and utilization
check-eco2: check-eco2-touched check-eco2-routed

check-eco2-touched: CHECK_OUT := $(ECO2_BUILD)/checks
check-eco2-touched:
	$(call run_check,eco2_touched,$(OPENROAD) -python scripts/check_eco.py $(ECO2_SIGNOFF_OUT)/report.json \
	  $(ECO_BUILD)/9_final.odb $(ECO2_BUILD)/9_final.odb --limit $(ECO2_SHARE),eco checks)

check-eco2-routed:
	$(MAKE) check-routed CHECK_DB=$(ECO2_BUILD)/9_final.odb CHECK_OUT=$(ECO2_BUILD)/checks

# The count must fail on frozen figures just over 0.1% of the production layout's instances.
test-check-eco2: CHECK_OUT := $(ECO2_BUILD)/checks
test-check-eco2:
	@mkdir -p $(CHECK_OUT)
	@if $(OPENROAD) -python scripts/check_eco.py tests/cases/bad_eco2/report.json $(ECO_BUILD)/9_final.odb $(ECO_BUILD)/9_final.odb \
	  --limit $(ECO2_SHARE) > $(CHECK_OUT)/bad_eco2.log 2>&1; then echo "check_eco.py passed an ECO over 0.1%"; exit 1; fi
	$(call expect_fail,bad_eco2,eco_touched)

# The patch script must refuse two unrelated changes that no single point fixes, and must reject
# in its verification a patch with one gate swapped for its dual (tests/cases/eco_patch).
ECO2_CASE := $(ECO2_BUILD)/eco_patch_case

test-eco-patch: $(ECO_BUILD)/9_final.odb
	rm -rf $(ECO2_CASE) && mkdir -p $(ECO2_CASE)/synth/reports && cp -r rtl $(ECO2_CASE)/
	patch -p1 -d $(ECO2_CASE) < tests/cases/eco_patch/two_changes.patch
	env OUT=$(ECO2_CASE)/synth RTL_FILES="$(patsubst rtl/%,$(ECO2_CASE)/rtl/%,$(RTL_FILES))" \
	  $(YOSYS) -c flow/synth.tcl > $(ECO2_CASE)/synth.log 2>&1
	@if $(OPENROAD) -python scripts/eco_patch.py $< $(ECO2_CASE)/synth/1_synth.v --out $(ECO2_CASE)/single.json \
	  > $(ECO2_CASE)/single.log 2>&1; then echo "eco_patch.py patched two changes at one point"; exit 1; fi
	@grep '^ECO PATCH FAIL: no single point fixes every changed compare point' $(ECO2_CASE)/single.log \
	  || { tail -5 $(ECO2_CASE)/single.log; echo "eco_patch.py failed for another reason"; exit 1; }
	@test ! -e $(ECO2_CASE)/single.json || { echo "eco_patch.py wrote a patch that it rejected"; exit 1; }
	$(OPENROAD) -python scripts/eco_patch.py $< $(ECO2_CASE)/synth/1_synth.v --max-points 3 --out $(ECO2_CASE)/good.json \
	  > $(ECO2_CASE)/good.log 2>&1
	$(PYTHON) tests/cases/eco_patch/make_bad.py $(ECO2_CASE)/good.json $(ECO2_CASE)/bad.json
	@if $(OPENROAD) -python scripts/eco_patch.py $< $(ECO2_CASE)/synth/1_synth.v --verify $(ECO2_CASE)/bad.json \
	  > $(ECO2_CASE)/bad.log 2>&1; then echo "eco_patch.py passed a wrong patch"; exit 1; fi
	@grep '^ECO PATCH FAIL: verification: [0-9]* compare points differ from NEW' $(ECO2_CASE)/bad.log \
	  || { tail -5 $(ECO2_CASE)/bad.log; echo "eco_patch.py failed for another reason"; exit 1; }
	@echo "eco_patch.py rejected both bad inputs, as it must"

# With a share of 0.01% (4 instances) the patch's own 5 touched instances are over the limit, and
# the script must stop before it routes or writes a database.
test-eco2-limit: $(ECO2_BUILD)/patch.json
	@mkdir -p $(ECO2_BUILD)/limit/reports
	@if env OUT=$(ECO2_BUILD)/limit START=$(ECO_BUILD)/9_final PATCH=$(ECO2_BUILD)/patch.json RESULT=limit \
	  SDC_ECO_FUNC=$(SDC_ECO_FUNC) ECO_SHARE=0.0001 $(OPENROAD) -no_init -exit flow/eco2.tcl > $(ECO2_BUILD)/limit/eco2.log 2>&1; then \
	  echo "eco2.tcl went on past a share of 0.01%"; exit 1; fi
	@grep -E '^Error: .*over its limit of' $(ECO2_BUILD)/limit/eco2.log \
	  || { tail -5 $(ECO2_BUILD)/limit/eco2.log; echo "eco2.tcl failed for another reason"; exit 1; }
	@test ! -e $(ECO2_BUILD)/limit/limit.odb || { echo "eco2.tcl wrote a database past its limit"; exit 1; }
	@echo "eco2.tcl stopped at its limit, as it must"

# Picture of the release 1.1 patch on the routed layout (runs/release_1.1_patch.png): Metal1 to
# Metal5 and their vias in a 40 x 80 um window, the two new cells and the three moved loads outlined.
ECO2_PICTURE ?= runs/release_1.1_patch.png
ECO2_PICTURE_LAYERS := 8/0 19/0 10/0 29/0 30/0 49/0 50/0 66/0 67/0
picture-eco2: $(ECO2_BUILD)/9_final.gds $(ECO2_BUILD)/9_final.odb
	$(PYTHON_EXE) scripts/patch_picture.py $(ECO2_BUILD)/9_final.gds $(ECO2_BUILD)/9_final.def $(ECO2_PICTURE) \
	  --lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --window 2040 485 2080 565 --width 1000 $(addprefix --show ,$(ECO2_PICTURE_LAYERS)) \
	  $(addprefix --mark ,eco2_g1 eco2_g2 _29240_ _49416_ _50855_)
