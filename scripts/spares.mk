# spare cells of the speed grade, checked on its placed database: make grade150-check-spares
SPARES_DB ?= $(BUILD)/5_place.odb

.PHONY: check-spares test-check-spares

check-spares: $(SPARES_DB)
	$(OPENROAD) -python scripts/check_spares.py $(SPARES_DB)

# the check must reject a group missing from one tile and an untied input, and a missing database
test-check-spares: $(SPARES_DB)
	@mkdir -p $(LOGS)
	$(OPENROAD) -python tests/cases/bad_spares/make_bad.py $(SPARES_DB) $(BUILD)/bad_spares.odb > $(LOGS)/make_bad_spares.log 2>&1
	@if $(OPENROAD) -python scripts/check_spares.py $(BUILD)/bad_spares.odb > $(LOGS)/bad_spares.log 2>&1; then \
	  grep -E '^(pass|FAIL) ' $(LOGS)/bad_spares.log; echo "check_spares.py passed the bad spare cells"; exit 1; fi
	@grep -E '^FAIL ' $(LOGS)/bad_spares.log
	@for check in spread kinds tied; do \
	  grep -q "^FAIL $$check:" $(LOGS)/bad_spares.log || { echo "check_spares.py missed the $$check fault"; exit 1; }; \
	done
	@if $(OPENROAD) -python scripts/check_spares.py $(BUILD)/missing.odb > $(LOGS)/missing_spares.log 2>&1; then \
	  echo "check_spares.py passed without a database"; exit 1; fi
	@grep -q '^FAIL read:' $(LOGS)/missing_spares.log || { echo "check_spares.py failed the missing database for another reason"; exit 1; }
	@echo "check_spares.py rejected the bad spare cells and the missing database, as it must"
