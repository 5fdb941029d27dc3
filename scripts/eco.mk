# the ECO revision on the base's routed database, the hand-off views of both revisions, and the
# ECO's own checks

ECO := $(TOP)_eco
BASE ?= $(BUILD)
ECO_BUILD ?= build/$(ECO)
ECO_KEYS := $(ECO_BUILD)/keys
SDC_ECO_FUNC := constraints/$(ECO)_func.sdc
SDC_ECO_SHIFT := constraints/$(ECO)_shift.sdc
HANDOFF ?= build/handoff
ECO_SIGNOFF_OUT ?= build/signoff/$(ECO)

.PHONY: eco handoff signoff-eco check-eco check-eco-touched check-eco-routed test-check-eco test-eco-limit

eco: $(ECO_BUILD)/9_final.gds $(ECO_BUILD)/reports/eco_timing.txt

# The fragment never builds the base revision: its key fails while a base view is missing, and
# make gds (or make signoff) builds them.
BASE_ROUTED := $(BASE)/9_final.odb $(BASE)/9_final_slow.spef $(BASE)/9_final_fast.spef
ECO_KEY_eco := $(BASE_ROUTED) flow/eco.tcl $(SETUP) $(SDC_ECO_FUNC) $(SDC_FUNC)

# buffers that the ECO's electrical repair may not add or size to (flow/eco.tcl says why): the
# two weakest buffers and the delay cells, which the resizer's fanout repair took next
ECO_REPAIR_DONT_USE := sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
ECO_KEY_handoff_base := $(BASE_ROUTED) $(BASE)/9_final.v $(BASE)/9_final.gds flow/handoff.tcl $(SDC_FUNC) $(SDC_SHIFT)

$(ECO_KEYS)/%.key: FORCE
	@mkdir -p $(ECO_KEYS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@for file in $(ECO_KEY_$*); do \
	  test -f $$file || { echo "$$file is missing; the base revision is built by make gds"; exit 1; }; done
	@{ sha256sum $(ECO_KEY_$*); echo '$(THREADS) $(ECO_REPAIR_DONT_USE)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the stage macro logs to the ECO's own folder
$(ECO_BUILD)/%: LOGS := $(ECO_BUILD)/logs
$(ECO_BUILD)/%: REPORTS := $(ECO_BUILD)/reports

# Each round repairs, reroutes and writes its routed views in one session, as the incremental
# route needs, and the extraction runs in a session of its own, since it drops the router's metal
# patches. The first round's estimates miss the detours of long nets, so a second round repairs
# what its extracted wires still show; a round with nothing to repair changes no wire.
$(ECO_BUILD)/eco_1.odb: $(ECO_KEYS)/eco.key
	$(call stage,eco_1,env OUT=$(ECO_BUILD) BASE=$(BASE) START=$(BASE)/9_final RESULT=eco_1 SDC_ECO_FUNC=$(SDC_ECO_FUNC) \
	  ECO_REPAIR_DONT_USE="$(ECO_REPAIR_DONT_USE)" $(OPENROAD) -no_init -exit flow/eco.tcl)

$(ECO_BUILD)/eco_1_slow.spef: $(ECO_BUILD)/eco_1.odb flow/extract.tcl
	$(call stage,eco_1_extract,env OUT=$(ECO_BUILD) STAGE=eco_1 $(OPENROAD) -no_init -exit flow/extract.tcl)

$(ECO_BUILD)/9_final.odb: $(ECO_BUILD)/eco_1_slow.spef
	$(call stage,eco_2,env OUT=$(ECO_BUILD) BASE=$(BASE) START=$(ECO_BUILD)/eco_1 RESULT=9_final SDC_ECO_FUNC=$(SDC_ECO_FUNC) \
	  ECO_REPAIR_DONT_USE="$(ECO_REPAIR_DONT_USE)" $(OPENROAD) -no_init -exit flow/eco.tcl)
	@cat $(ECO_BUILD)/reports/eco_1_summary.txt $(ECO_BUILD)/reports/9_final_summary.txt | grep -E '_cells_|_slew_|_hold_wns|_extracted_|_clock_pins_|elapsed'

$(ECO_BUILD)/9_final.v $(ECO_BUILD)/9_final.def $(ECO_BUILD)/9_final.sdc: $(ECO_BUILD)/9_final.odb ;

$(ECO_BUILD)/9_final_slow.spef: $(ECO_BUILD)/9_final.odb flow/extract.tcl
	$(call stage,eco_extract,env OUT=$(ECO_BUILD) STAGE=9_final $(OPENROAD) -no_init -exit flow/extract.tcl)

$(ECO_BUILD)/9_final_fast.spef: $(ECO_BUILD)/9_final_slow.spef ;

# GDS as for the base revision
$(ECO_BUILD)/9_final.gds: $(ECO_BUILD)/9_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --reference-dir $(ECO_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
	$(call stage,eco_gds,env GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_BUILD)/9_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# Slack and electrical figures on extracted wires, one mode and corner a session as sign-off
# times them: the base against the ECO's targets, then the ECO itself.
# eco_timing(label, database folder, mode, corner, constraints)
define eco_timing
	$(call stage,timing_$(1),env OUT=$(ECO_BUILD) LABEL=$(1) ODB=$(2)/9_final.odb SPEF=$(2)/9_final_$(4).spef CORNER=$(4) SDC=$(5) \
	  REPORT=$(ECO_BUILD)/reports/timing_$(1).txt $(OPENROAD) -no_init -exit flow/eco_timing.tcl)
endef

ECO_TIMING_RUNS := base_func_slow base_func_fast base_shift_slow base_shift_fast eco_func_slow eco_func_fast eco_shift_slow eco_shift_fast

$(ECO_BUILD)/reports/eco_timing.txt: $(ECO_BUILD)/9_final_slow.spef flow/eco_timing.tcl $(SDC_ECO_SHIFT)
	$(call eco_timing,base_func_slow,$(BASE),func,slow,$(SDC_ECO_FUNC))
	$(call eco_timing,base_func_fast,$(BASE),func,fast,$(SDC_ECO_FUNC))
	$(call eco_timing,base_shift_slow,$(BASE),shift,slow,$(SDC_ECO_SHIFT))
	$(call eco_timing,base_shift_fast,$(BASE),shift,fast,$(SDC_ECO_SHIFT))
	$(call eco_timing,eco_func_slow,$(ECO_BUILD),func,slow,$(SDC_ECO_FUNC))
	$(call eco_timing,eco_func_fast,$(ECO_BUILD),func,fast,$(SDC_ECO_FUNC))
	$(call eco_timing,eco_shift_slow,$(ECO_BUILD),shift,slow,$(SDC_ECO_SHIFT))
	$(call eco_timing,eco_shift_fast,$(ECO_BUILD),shift,fast,$(SDC_ECO_SHIFT))
	cat $(foreach run,$(ECO_TIMING_RUNS),$(ECO_BUILD)/reports/timing_$(run).txt) > $@
	@cat $@

# Hand-off views of one revision: GDS, abstract, Liberty at each corner, netlist without fill,
# SPEF, and the constraints of each mode at each corner. Each Liberty view is written in a session
# of its own from constraints without a driving cell; the typical run of a mode follows its func
# run, which extracts the typical wires.
# handoff_views(revision, build folder, func constraints, shift constraints)
define handoff_views
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs $(HANDOFF)/reports
	cp $(2)/9_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/9_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/9_final_slow.spef $(HANDOFF)/$(1)/$(1)_slow.spef
	cp $(2)/9_final_fast.spef $(HANDOFF)/$(1)/$(1)_fast.spef
	$(call stage,$(1)_func_slow,env TIMING_VIEW=1 REVISION=$(1) SOURCE=$(2) VIEWS=$(HANDOFF)/$(1) MODE=func CORNER=slow SDC=$(3) $(OPENROAD) -no_init -exit flow/handoff.tcl)
	$(call stage,$(1)_func_typ,env TIMING_VIEW=1 REVISION=$(1) SOURCE=$(2) VIEWS=$(HANDOFF)/$(1) MODE=func CORNER=typ SDC=$(3) $(OPENROAD) -no_init -exit flow/handoff.tcl)
	$(call stage,$(1)_func_fast,env TIMING_VIEW=1 REVISION=$(1) SOURCE=$(2) VIEWS=$(HANDOFF)/$(1) MODE=func CORNER=fast SDC=$(3) $(OPENROAD) -no_init -exit flow/handoff.tcl)
	$(call stage,$(1)_shift_slow,env TIMING_VIEW=1 REVISION=$(1) SOURCE=$(2) VIEWS=$(HANDOFF)/$(1) MODE=shift CORNER=slow SDC=$(4) $(OPENROAD) -no_init -exit flow/handoff.tcl)
	$(call stage,$(1)_shift_typ,env TIMING_VIEW=1 REVISION=$(1) SOURCE=$(2) VIEWS=$(HANDOFF)/$(1) MODE=shift CORNER=typ SDC=$(4) $(OPENROAD) -no_init -exit flow/handoff.tcl)
	$(call stage,$(1)_shift_fast,env TIMING_VIEW=1 REVISION=$(1) SOURCE=$(2) VIEWS=$(HANDOFF)/$(1) MODE=shift CORNER=fast SDC=$(4) $(OPENROAD) -no_init -exit flow/handoff.tcl)
	cd $(HANDOFF)/$(1) && sha256sum $(1).* $(1)_* > views.sha256
	@cat $(HANDOFF)/$(1)/views.sha256
endef

handoff: $(HANDOFF)/$(TOP)/views.sha256 $(HANDOFF)/$(ECO)/views.sha256

$(HANDOFF)/%: LOGS := $(HANDOFF)/logs
$(HANDOFF)/%: REPORTS := $(HANDOFF)/reports

$(HANDOFF)/$(TOP)/views.sha256: $(ECO_KEYS)/handoff_base.key
	$(call handoff_views,$(TOP),$(BASE),$(SDC_FUNC),$(SDC_SHIFT))

$(HANDOFF)/$(ECO)/views.sha256: $(ECO_BUILD)/9_final.gds $(ECO_BUILD)/9_final_slow.spef flow/handoff.tcl $(SDC_ECO_FUNC) $(SDC_ECO_SHIFT)
	$(call handoff_views,$(ECO),$(ECO_BUILD),$(SDC_ECO_FUNC),$(SDC_ECO_SHIFT))

# sign-off of the ECO revision on the folders of both revisions; make signoff builds them first
SIGNOFF_RECORD ?= --record

signoff-eco:
	signoff run signoff/$(ECO).toml -D base=$(BASE) -D eco=$(ECO_BUILD) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_RECORD)

# ECO-touched instances from sign-off's frozen figures and every unchanged base cell in its place,
# and the hold-buffer area and utilization of the ECO database by the base's own check
check-eco: check-eco-touched check-eco-routed

check-eco-touched: CHECK_OUT := $(ECO_BUILD)/checks
check-eco-touched:
	$(call run_check,eco_touched,$(OPENROAD) -python scripts/check_eco.py $(ECO_SIGNOFF_OUT)/report.json \
	  $(BASE)/9_final.odb $(ECO_BUILD)/9_final.odb,eco checks)

check-eco-routed:
	$(MAKE) check-routed CHECK_DB=$(ECO_BUILD)/9_final.odb CHECK_OUT=$(ECO_BUILD)/checks

# The count must fail on frozen figures over 3% of the base, the placement check on a base cell
# moved by one site, and both without their inputs; the ECO must stop before routing once it
# passes its share. check-routed is tested by test-check-routed.
test-check-eco: CHECK_OUT := $(ECO_BUILD)/checks
test-check-eco: test-eco-limit
	@mkdir -p $(CHECK_OUT)
	$(OPENROAD) -python tests/cases/bad_eco/make_bad.py $(BASE)/9_final.odb $(CHECK_OUT)/bad_eco.odb > $(CHECK_OUT)/make_bad_eco.log 2>&1
	@if $(OPENROAD) -python scripts/check_eco.py tests/cases/bad_eco/report.json $(BASE)/9_final.odb $(CHECK_OUT)/bad_eco.odb \
	  > $(CHECK_OUT)/bad_eco.log 2>&1; then echo "check_eco.py passed a bad ECO"; exit 1; fi
	$(call expect_fail,bad_eco,eco_touched untouched_in_place)
	@if $(OPENROAD) -python scripts/check_eco.py $(CHECK_OUT)/missing.json $(BASE)/9_final.odb $(CHECK_OUT)/bad_eco.odb \
	  > $(CHECK_OUT)/missing_report.log 2>&1; then echo "check_eco.py passed without a sign-off report"; exit 1; fi
	$(call expect_fail,missing_report,inputs)
	@if $(OPENROAD) -python scripts/check_eco.py tests/cases/bad_eco/report.json $(CHECK_OUT)/missing.odb $(CHECK_OUT)/bad_eco.odb \
	  > $(CHECK_OUT)/missing_base.log 2>&1; then echo "check_eco.py passed without the base database"; exit 1; fi
	$(call expect_fail,missing_base,inputs)
	@if $(OPENROAD) -python scripts/check_eco.py tests/cases/bad_eco/report.json $(BASE)/9_final.odb $(CHECK_OUT)/missing.odb \
	  > $(CHECK_OUT)/missing_eco.log 2>&1; then echo "check_eco.py passed without the ECO database"; exit 1; fi
	$(call expect_fail,missing_eco,inputs)

test-eco-limit:
	@mkdir -p $(ECO_BUILD)/limit/reports
	@if env OUT=$(ECO_BUILD)/limit BASE=$(BASE) START=$(BASE)/9_final RESULT=limit SDC_ECO_FUNC=$(SDC_ECO_FUNC) ECO_SHARE=0.001 \
	  $(OPENROAD) -no_init -exit flow/eco.tcl > $(ECO_BUILD)/limit/eco.log 2>&1; then \
	  echo "eco.tcl went on past a share of 0.1%"; exit 1; fi
	@grep -E '^Error: .*over its limit of' $(ECO_BUILD)/limit/eco.log \
	  || { tail -5 $(ECO_BUILD)/limit/eco.log; echo "eco.tcl failed for another reason"; exit 1; }
	@test ! -e $(ECO_BUILD)/limit/limit.odb || { echo "eco.tcl wrote a database past its limit"; exit 1; }
	@echo "eco.tcl stopped at its limit, as it must"
