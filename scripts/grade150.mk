# speed grade palette_pkt_150: the production block closed at 150 MHz, built from its own RTL and
# flow in a build folder of its own

GRADE := $(TOP)_150
GRADE_BUILD ?= build/$(GRADE)
GRADE_DESIGN := grade150/design.json
GRADE_SIGNOFF_OUT ?= build/signoff/$(GRADE)
GRADE_THREADS := 8
GRADE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')

GRADE_VARS = BUILD=$(GRADE_BUILD) FLOW=grade150/flow THREADS=$(GRADE_THREADS) CLOCK_PERIOD_NS=6.66 \
  SDC_FUNC=constraints/$(GRADE)_func.sdc SDC_SHIFT=constraints/$(GRADE)_shift.sdc \
  RTL_FILES="$(GRADE_RTL)" RTL_DEFINES= REPLAY_WINDOW= FLOORPLAN_INPUTS=grade150/production_pins.txt

.PHONY: grade150 signoff-grade150 grade150-own-checks

# any stage of the main flow on the grade, such as make grade150-place
grade150-%:
	$(MAKE) $* $(GRADE_VARS)

grade150: grade150-gds

# the bench is the 1.1 bench, which eco2-sources patches
signoff-grade150: $(ECO2_SOURCES)/stamp
	signoff run signoff/$(GRADE).toml -D grade=$(GRADE_BUILD) -D production=$(ECO2_BUILD) -j $(SIGNOFF_CORES) \
	  --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_RECORD)

# the project's own checks on the grade's final database, at its own constraints, and its spares
grade150-own-checks:
	status=0; \
	$(MAKE) own-checks $(GRADE_VARS) || status=1; \
	$(MAKE) check-spares SPARES_DB=$(GRADE_BUILD)/9_final.odb $(GRADE_VARS) || status=1; \
	exit $$status

handoff: $(HANDOFF)/$(GRADE)/views.sha256

$(HANDOFF)/$(GRADE)/views.sha256: $(GRADE_BUILD)/9_final.gds flow/handoff.tcl constraints/$(GRADE)_func.sdc constraints/$(GRADE)_shift.sdc
	$(call handoff_views,$(GRADE),$(GRADE_BUILD),constraints/$(GRADE)_func.sdc,constraints/$(GRADE)_shift.sdc)

# the production layout's signal pins, which the grade keeps
grade150-pins: $(ECO2_BUILD)/9_final.odb
	$(OPENROAD) -python scripts/production_pins.py $< grade150/production_pins.txt

# picture of the grade's routed layout for the README, written from its final GDS
grade150-picture: $(GRADE_BUILD)/9_final.gds
	$(PYTHON_EXE) scripts/routed_picture.py $< runs/grade150_layout.png --lyp $(PLATFORM_DIR)/sg13g2.lyp --width 1600

# the macro enables, tready inputs, reset tree, recovery and removal of the grade's final database on its
# extracted wires, one corner a session
grade150-paths:
	env OUT=$(GRADE_BUILD) FLOW_DIR=grade150/flow STAGE=9_final SPEF=$(GRADE_BUILD)/9_final_slow.spef \
	  SDC_FUNC=constraints/$(GRADE)_func.sdc THREADS=$(GRADE_THREADS) $(OPENROAD) -no_init -exit grade150/flow/macro_enables.tcl
	env OUT=$(GRADE_BUILD) FLOW_DIR=grade150/flow STAGE=9_final SPEF=$(GRADE_BUILD)/9_final_slow.spef \
	  SDC_FUNC=constraints/$(GRADE)_func.sdc THREADS=$(GRADE_THREADS) $(OPENROAD) -no_init -exit grade150/flow/tready_paths.tcl
	for corner in slow fast; do \
	  env OUT=$(GRADE_BUILD) FLOW_DIR=grade150/flow STAGE=9_final CORNER=$$corner SPEF=$(GRADE_BUILD)/9_final_$$corner.spef \
	    SDC_FUNC=constraints/$(GRADE)_func.sdc THREADS=$(GRADE_THREADS) $(OPENROAD) -no_init -exit grade150/flow/reset_report.tcl || exit 1; \
	done
	cat $(GRADE_BUILD)/reports/9_final_macro_enables.txt | tail -1
	cat $(GRADE_BUILD)/reports/9_final_tready.txt
	cat $(GRADE_BUILD)/reports/9_final_reset_slow.txt $(GRADE_BUILD)/reports/9_final_reset_fast.txt
