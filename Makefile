.DEFAULT_GOAL := help

include flow/flow.mk
include model/model.mk

help:
	@echo "Flow targets: bank-synth bank-floorplan bank-pdn bank-place bank-abstract"
	@echo "              top-synth top-floorplan top-pdn top-place"
	@echo "              bank top flow-clean (THREADS=$(THREADS), BUILD_DIR=$(BUILD_DIR))"

.PHONY: help

# CHECKS OF THE PLACED LEVELS
# The floorplan and scan targets of the plan, held on each placed level, and a self-test that must
# see the check fail on a bank with a turned SRAM and a cut chain.
CHECK_TARGETS = $(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl

check-targets: $(BANK_DIR)/floorplan.odb $(BANK_DIR)/place.odb $(TOP_DIR)/floorplan.odb $(TOP_DIR)/place.odb
	LEVEL=$(BANK) STAGE=floorplan ODB=$(BANK_DIR)/floorplan.odb SCAN_CHAINS=4 TOP_LAYER=M6 TOP_SUPPLY_LAYER=M6 $(CHECK_TARGETS)
	LEVEL=$(BANK) STAGE=place ODB=$(BANK_DIR)/place.odb SCAN_CHAINS=4 TOP_LAYER=M6 TOP_SUPPLY_LAYER=M6 $(CHECK_TARGETS)
	LEVEL=$(TOP) STAGE=floorplan ODB=$(TOP_DIR)/floorplan.odb SCAN_CHAINS=8 TOP_LAYER=M7 TOP_SUPPLY_LAYER=M9 $(CHECK_TARGETS)
	LEVEL=$(TOP) STAGE=place ODB=$(TOP_DIR)/place.odb SCAN_CHAINS=8 TOP_LAYER=M7 TOP_SUPPLY_LAYER=M9 $(CHECK_TARGETS)

check-bank-targets: $(BANK_DIR)/floorplan.odb $(BANK_DIR)/global_place.odb
	LEVEL=$(BANK) STAGE=floorplan ODB=$(BANK_DIR)/floorplan.odb SCAN_CHAINS=4 TOP_LAYER=M6 TOP_SUPPLY_LAYER=M6 $(CHECK_TARGETS)
	LEVEL=$(BANK) STAGE=place ODB=$(BANK_DIR)/global_place.odb SCAN_CHAINS=4 TOP_LAYER=M6 TOP_SUPPLY_LAYER=M6 $(CHECK_TARGETS)

check-targets-selftest: $(BANK_DIR)/global_place.odb
	@mkdir -p $(BUILD_DIR)/check
	ODB=$(BANK_DIR)/global_place.odb BAD_ODB=$(BUILD_DIR)/check/misplaced_bank.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/misplaced_bank.tcl > $(BUILD_DIR)/check/damage.log 2>&1
	@if LEVEL=$(BANK) STAGE=place ODB=$(BUILD_DIR)/check/misplaced_bank.odb SCAN_CHAINS=4 TOP_LAYER=M6 \
	  TOP_SUPPLY_LAYER=M6 $(CHECK_TARGETS) > $(BUILD_DIR)/check/misplaced_bank.log 2>&1; then \
	  echo "the target check passed a damaged bank"; exit 1; fi
	@grep -q "FAIL: .*orientation R180" $(BUILD_DIR)/check/misplaced_bank.log
	@grep -q "FAIL: chains run" $(BUILD_DIR)/check/misplaced_bank.log
	@echo "the target check failed the damaged bank, as it must"

# CONTINUOUS INTEGRATION
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

.PHONY: check-targets check-bank-targets check-targets-selftest ci

# PICTURES FOR THE RECORD
# Small layout pictures of both placed levels, committed under runs/ and remade by this target.
pictures: $(BANK_DIR)/place.odb $(TOP_DIR)/place.odb
	LEVEL_DIR=$(BANK_DIR) IMAGE_FILE=runs/tlb_bank_place.png IMAGE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/image.tcl
	LEVEL_DIR=$(TOP_DIR) IMAGE_FILE=runs/sibuyan_tlb_place.png IMAGE_RESOLUTION=0.8 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/image.tcl

.PHONY: pictures
