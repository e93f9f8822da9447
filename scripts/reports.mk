# CHECKS OF TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Inputs are named by path and never built here, so no check can start a layout run. A missing
# input stops the target with its name.
REPORTS_DIR := $(BUILD_DIR)/reports_check
OPENROAD_CHECK = $(OPENROAD) -no_init -no_splash -exit
PYTHON ?= python3

define need
	@for path in $(1); do \
	  if [ ! -f $$path ]; then echo "missing input $$path (this target does not build it)"; exit 1; fi; \
	done
	@mkdir -p $(REPORTS_DIR)/selftest
endef

# $(1) log, $(2) command, $(3) line that the failure must print
define expect_failure
	@if $(2) > $(1) 2>&1; then cat $(1); echo "the check passed a bad input ($(1))"; exit 1; fi
	@grep -F -q -- '$(3)' $(1) || { cat $(1); echo "the check failed without '$(3)' ($(1))"; exit 1; }
	@echo "failed as it must: $$(grep -F -m1 -- '$(3)' $(1))"
endef

# SLVT SHARE
SLVT_BANK_ODB ?= $(BANK_DIR)/final.odb
SLVT_TOP_ODB ?= $(TOP_DIR)/final.odb
SLVT_SHARE = $(OPENROAD_CHECK) scripts/slvt_share.tcl

slvt-share:
	$(call need,$(SLVT_BANK_ODB) $(SLVT_TOP_ODB))
	set -o pipefail; BANK_ODB=$(SLVT_BANK_ODB) TOP_ODB=$(SLVT_TOP_ODB) $(SLVT_SHARE) \
	  | tee $(REPORTS_DIR)/slvt_share.txt

slvt-share-selftest:
	$(call need,$(SLVT_BANK_ODB) $(SLVT_TOP_ODB))
	ODB=$(SLVT_BANK_ODB) BAD_ODB=$(REPORTS_DIR)/selftest/slvt_heavy_bank.odb \
	  $(OPENROAD_CHECK) tests/cases/slvt_heavy_bank.tcl > $(REPORTS_DIR)/selftest/slvt_heavy_bank.log 2>&1 \
	  || { cat $(REPORTS_DIR)/selftest/slvt_heavy_bank.log; exit 1; }
	$(call expect_failure,$(REPORTS_DIR)/selftest/slvt_share.log,\
	  BANK_ODB=$(REPORTS_DIR)/selftest/slvt_heavy_bank.odb TOP_ODB=$(SLVT_TOP_ODB) $(SLVT_SHARE),FAIL: $(BANK) )

# SRAM POWER
# The tables are written by the sign-off power check of each level.
BANK_POWER_TABLE ?= $(BUILD_DIR)/signoff/$(BANK)/power/instances.tsv
TOP_POWER_TABLE ?= $(BUILD_DIR)/signoff/$(TOP)/power/instances.tsv
SRAM_POWER = $(PYTHON) scripts/sram_power.py

sram-power:
	$(call need,$(BANK_POWER_TABLE) $(TOP_POWER_TABLE))
	set -o pipefail; status=0; \
	  $(SRAM_POWER) $(BANK) $(BANK_POWER_TABLE) signoff/$(BANK).toml || status=1; \
	  $(SRAM_POWER) $(TOP) $(TOP_POWER_TABLE) signoff/$(TOP).toml || status=1; \
	  exit $$status

sram-power-selftest:
	$(call need,tests/cases/sram_power_bank.tsv tests/cases/sram_power_top.tsv)
	$(SRAM_POWER) $(BANK) tests/cases/sram_power_bank.tsv signoff/$(BANK).toml
	$(SRAM_POWER) $(TOP) tests/cases/sram_power_top.tsv signoff/$(TOP).toml
	$(call expect_failure,$(REPORTS_DIR)/selftest/sram_power_low_way.log,\
	  $(SRAM_POWER) $(BANK) tests/cases/sram_power_low_way.tsv signoff/$(BANK).toml,FAIL  tlb_way[2])
	$(call expect_failure,$(REPORTS_DIR)/selftest/sram_power_missing_way.log,\
	  $(SRAM_POWER) $(BANK) tests/cases/sram_power_missing_way.tsv signoff/$(BANK).toml,FAIL: $(BANK) has SRAMs)
	$(call expect_failure,$(REPORTS_DIR)/selftest/sram_power_no_total.log,\
	  $(SRAM_POWER) $(BANK) tests/cases/sram_power_no_total.tsv signoff/$(BANK).toml,no column total_w)
	$(call expect_failure,$(REPORTS_DIR)/selftest/sram_power_no_table.log,\
	  $(SRAM_POWER) $(BANK) $(REPORTS_DIR)/selftest/absent.tsv signoff/$(BANK).toml,absent.tsv not found)

# BUMP MAP
# The map is read from the top's grid and written where the top's sign-off configuration includes it.
BUMP_ODB ?= $(TOP_DIR)/pdn.odb
BUMP_TOML ?= signoff/$(TOP).bumps.toml
BUMP_MAP = $(OPENROAD_CHECK) scripts/bump_map.tcl

bump-map:
	$(call need,$(BUMP_ODB))
	set -o pipefail; ODB=$(BUMP_ODB) TOML=$(BUMP_TOML) CSV=$(REPORTS_DIR)/bumps.csv $(BUMP_MAP) \
	  | tee $(REPORTS_DIR)/bump_map.txt
	$(PYTHON) -c 'import sys, tomllib; sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
	  print(sys.argv[1], "parses:", ", ".join(f"{len(points)} {net} points" for net, points in sources.items()))' $(BUMP_TOML)

bump-map-selftest:
	$(call need,$(BUMP_ODB))
	rm -f $(REPORTS_DIR)/selftest/bumps.toml
	ODB=$(BUMP_ODB) BAD_ODB=$(REPORTS_DIR)/selftest/bump_missing_strap.odb \
	  $(OPENROAD_CHECK) tests/cases/bump_missing_strap.tcl > $(REPORTS_DIR)/selftest/bump_missing_strap_damage.log 2>&1 \
	  || { cat $(REPORTS_DIR)/selftest/bump_missing_strap_damage.log; exit 1; }
	ODB=$(BUMP_ODB) BAD_ODB=$(REPORTS_DIR)/selftest/bump_same_net.odb \
	  $(OPENROAD_CHECK) tests/cases/bump_same_net.tcl > $(REPORTS_DIR)/selftest/bump_same_net_damage.log 2>&1 \
	  || { cat $(REPORTS_DIR)/selftest/bump_same_net_damage.log; exit 1; }
	$(call expect_failure,$(REPORTS_DIR)/selftest/bump_missing_strap.log,\
	  ODB=$(REPORTS_DIR)/selftest/bump_missing_strap.odb TOML=$(REPORTS_DIR)/selftest/bumps.toml \
	  CSV=$(REPORTS_DIR)/selftest/bumps.csv $(BUMP_MAP),no M9 strap under the bump)
	$(call expect_failure,$(REPORTS_DIR)/selftest/bump_same_net.log,\
	  ODB=$(REPORTS_DIR)/selftest/bump_same_net.odb TOML=$(REPORTS_DIR)/selftest/bumps.toml \
	  CSV=$(REPORTS_DIR)/selftest/bumps.csv $(BUMP_MAP),sits on M9 straps of VDD and VSS)
	@if [ -e $(REPORTS_DIR)/selftest/bumps.toml ]; then echo "a failed bump map was written"; exit 1; fi

# BUMP TABLE
# The committed table and picture of the bumps, made from the supply sources of the top's sign-off
# configuration. The die, bank and two-row margin are the plan's figures, and the channel is the
# flow's own.
BUMP_CONFIG ?= signoff/$(TOP).toml
BUMP_DOC ?= doc/bumps.rst
BUMP_PICTURE ?= runs/$(TOP)_bumps.png
TOP_CHANNEL = $(patsubst CHANNEL=%,%,$(filter CHANNEL=%,$(TOP_FLOORPLAN)))
BUMP_TABLE = $(PYTHON) scripts/bump_table.py --die 359.80 332.64 --bank 173.34 115.56 \
  --channel $(TOP_CHANNEL) --margin 0.54
BUMP_SCRATCH = $(REPORTS_DIR)/selftest/bump_table
SCRATCH_CHECK = $(BUMP_TABLE) --check $(BUMP_CONFIG) $(BUMP_SCRATCH)/$(BUMP_DOC) $(BUMP_SCRATCH)/$(BUMP_PICTURE)

bump-table:
	$(BUMP_TABLE) $(BUMP_CONFIG) $(BUMP_DOC) $(BUMP_PICTURE)

bump-table-check:
	$(BUMP_TABLE) --check $(BUMP_CONFIG) $(BUMP_DOC) $(BUMP_PICTURE)

# The check must pass on untouched copies of the committed files, then fail without the picture,
# on a table with one net changed, and on a map with one pad moved off the pitch.
bump-table-selftest:
	$(call need,$(BUMP_TOML) $(BUMP_DOC) $(BUMP_PICTURE))
	rm -rf $(BUMP_SCRATCH)
	mkdir -p $(BUMP_SCRATCH)/$(dir $(BUMP_DOC)) $(BUMP_SCRATCH)/$(dir $(BUMP_PICTURE))
	cp $(BUMP_DOC) $(BUMP_SCRATCH)/$(BUMP_DOC)
	cp $(BUMP_PICTURE) $(BUMP_SCRATCH)/$(BUMP_PICTURE)
	$(SCRATCH_CHECK)
	rm $(BUMP_SCRATCH)/$(BUMP_PICTURE)
	$(call expect_failure,$(BUMP_SCRATCH)/no_picture.log,$(SCRATCH_CHECK),$(notdir $(BUMP_PICTURE)) not found)
	cp $(BUMP_PICTURE) $(BUMP_SCRATCH)/$(BUMP_PICTURE)
	sed -i '0,/  VDD  /s//  VSS  /' $(BUMP_SCRATCH)/$(BUMP_DOC)
	$(call expect_failure,$(BUMP_SCRATCH)/edited.log,$(SCRATCH_CHECK),differs from the bump map at line)
	awk -f tests/cases/bump_moved_pad.awk $(BUMP_TOML) > $(BUMP_SCRATCH)/moved_pad.bumps.toml
	echo 'include = ["$(BUMP_SCRATCH)/moved_pad.bumps.toml"]' > $(BUMP_SCRATCH)/moved_pad.toml
	$(call expect_failure,$(BUMP_SCRATCH)/moved_pad.log,\
	  $(BUMP_TABLE) --check $(BUMP_SCRATCH)/moved_pad.toml $(BUMP_DOC) $(BUMP_PICTURE),are not 50 um apart)

# EARLY STATIC DROP
# The placed grid of each level against its share of the drop limit, at the workload power of the
# last sign-off run, with the top fed at its bump pads.
IR_BANK_ODB ?= $(BANK_DIR)/place.odb
IR_TOP_ODB ?= $(TOP_DIR)/place.odb
BANK_REPORT ?= $(BUILD_DIR)/signoff/$(BANK)/report.json
IR_EARLY = $(OPENROAD_CHECK) -threads $(THREADS) scripts/ir_early.tcl
IR_SETTINGS = LAYER_RC=$(PLATFORM_DIR)/setRC.tcl OUT_DIR=$(REPORTS_DIR)/ir_early
IR_BANK = LEVEL=$(BANK) LIMITS=signoff/$(BANK).limits.toml POWER=$(BANK_POWER_TABLE)
IR_TOP = LEVEL=$(TOP) LIMITS=signoff/$(TOP).limits.toml POWER=$(TOP_POWER_TABLE) \
  BLOCKS="$(BANK)=$(BANK_REPORT)" SOURCES=$(BUMP_TOML)

ir-early:
	$(call need,$(IR_BANK_ODB) $(IR_TOP_ODB) $(BANK_POWER_TABLE) $(TOP_POWER_TABLE) $(BANK_REPORT) $(BUMP_TOML))
	@mkdir -p $(REPORTS_DIR)/ir_early
	set -o pipefail; status=0; \
	  $(IR_SETTINGS) $(IR_BANK) ODB=$(IR_BANK_ODB) $(IR_EARLY) | tee $(REPORTS_DIR)/ir_early_$(BANK).txt || status=1; \
	  $(IR_SETTINGS) $(IR_TOP) ODB=$(IR_TOP_ODB) $(IR_EARLY) | tee $(REPORTS_DIR)/ir_early_$(TOP).txt || status=1; \
	  exit $$status

ir-early-selftest:
	$(call need,$(IR_BANK_ODB) $(BANK_POWER_TABLE))
	@mkdir -p $(REPORTS_DIR)/selftest/ir_early
	$(call expect_failure,$(REPORTS_DIR)/selftest/ir_early_zero_limit.log,\
	  $(IR_SETTINGS) $(IR_BANK) ODB=$(IR_BANK_ODB) OUT_DIR=$(REPORTS_DIR)/selftest/ir_early LIMIT_PCT=0 $(IR_EARLY),over the limit of 0%)
	$(call expect_failure,$(REPORTS_DIR)/selftest/ir_early_no_database.log,\
	  $(IR_SETTINGS) $(IR_BANK) ODB=$(REPORTS_DIR)/selftest/absent.odb OUT_DIR=$(REPORTS_DIR)/selftest/ir_early $(IR_EARLY),absent.odb not found)
	$(call expect_failure,$(REPORTS_DIR)/selftest/ir_early_no_bumps.log,\
	  $(IR_SETTINGS) $(IR_BANK) ODB=$(IR_BANK_ODB) OUT_DIR=$(REPORTS_DIR)/selftest/ir_early SOURCES=$(REPORTS_DIR)/selftest/absent.toml $(IR_EARLY),absent.toml not found)

# IR RECORD
# The drop map and figures of each level's sign-off run, for the IR record in runs/. Each level is
# named with the run whose output stands in the build folder, for example IR_RUNS=tlb_bank:r09. A run
# written elsewhere with --out is read with IR_BUILD set to the folder above its level's.
IR_RUNS ?=
IR_BUILD ?= $(BUILD_DIR)/signoff
IR_RECORD = $(PYTHON) scripts/ir_record.py

ir-record:
	@if [ -z "$(IR_RUNS)" ]; then echo "name each level's sign-off run, for example IR_RUNS=$(BANK):r09"; exit 1; fi
	$(IR_RECORD) --build $(IR_BUILD) $(IR_RUNS)

# The generator must pass on a small case that tests/cases writes, also with the die read from the
# DEF alone, then fail on a report with neither, a truncated voltage file, one with a header alone, an
# empty one, a log without its worst-drop line, a missing voltage file and a build folder that holds
# another run, and write no picture for any of them.
IR_SCRATCH = $(REPORTS_DIR)/selftest/ir_record
IR_CASE = $(IR_SCRATCH)/case/$(BANK)
IR_SCRATCH_LEVEL = $(IR_SCRATCH)/build/$(BANK)
IR_SCRATCH_RECORD = $(IR_RECORD) --build $(IR_SCRATCH)/build --runs $(IR_SCRATCH)/runs $(BANK):test

ir-record-selftest:
	$(call need,tests/cases/ir_record_case.py)
	rm -rf $(IR_SCRATCH)
	$(PYTHON) tests/cases/ir_record_case.py $(IR_SCRATCH)/case $(IR_SCRATCH)/runs
	mkdir -p $(IR_SCRATCH)/build
	cp -r $(IR_CASE) $(IR_SCRATCH)/build/
	$(IR_SCRATCH_RECORD)
	sed -i '/"die_/d' $(IR_SCRATCH_LEVEL)/report.json
	$(IR_SCRATCH_RECORD)
	rm $(IR_SCRATCH)/runs/test_$(BANK)_ir.png
	rm $(IR_SCRATCH_LEVEL)/layout/final.def
	$(call expect_failure,$(IR_SCRATCH)/no_die.log,$(IR_SCRATCH_RECORD),has no figure die_width_um)
	cp $(IR_CASE)/report.json $(IR_SCRATCH_LEVEL)/
	head -c -9 $(IR_CASE)/ir/VDD.voltage.csv > $(IR_SCRATCH_LEVEL)/ir/VDD.voltage.csv
	$(call expect_failure,$(IR_SCRATCH)/truncated.log,$(IR_SCRATCH_RECORD),does not end with a newline)
	head -n 1 $(IR_CASE)/ir/VDD.voltage.csv > $(IR_SCRATCH_LEVEL)/ir/VDD.voltage.csv
	$(call expect_failure,$(IR_SCRATCH)/no_pins.log,$(IR_SCRATCH_RECORD),VDD.voltage.csv lists no pins)
	: > $(IR_SCRATCH_LEVEL)/ir/VDD.voltage.csv
	$(call expect_failure,$(IR_SCRATCH)/empty.log,$(IR_SCRATCH_RECORD),VDD.voltage.csv is empty)
	cp $(IR_CASE)/ir/VDD.voltage.csv $(IR_SCRATCH_LEVEL)/ir/
	grep -v '^Worstcase IR drop' $(IR_CASE)/ir/VSS.log > $(IR_SCRATCH_LEVEL)/ir/VSS.log
	$(call expect_failure,$(IR_SCRATCH)/no_drop_line.log,$(IR_SCRATCH_RECORD),VSS.log: the line Worstcase IR drop is missing)
	cp $(IR_CASE)/ir/VSS.log $(IR_SCRATCH_LEVEL)/ir/
	rm $(IR_SCRATCH_LEVEL)/ir/VSS.voltage.csv
	$(call expect_failure,$(IR_SCRATCH)/no_voltages.log,$(IR_SCRATCH_RECORD),VSS.voltage.csv not found)
	cp $(IR_CASE)/ir/VSS.voltage.csv $(IR_SCRATCH_LEVEL)/ir/
	echo 'figures: power_mw=2.5' > $(IR_SCRATCH)/runs/test-signoff-$(BANK).txt
	$(call expect_failure,$(IR_SCRATCH)/other_run.log,$(IR_SCRATCH_RECORD),is not the run of)
	@if [ -e $(IR_SCRATCH)/runs/test_$(BANK)_ir.png ]; then echo "a failed record wrote its picture"; exit 1; fi

.PHONY: slvt-share slvt-share-selftest sram-power sram-power-selftest bump-map bump-map-selftest \
  bump-table bump-table-check bump-table-selftest \
  ir-early ir-early-selftest ir-record ir-record-selftest

# HOLD CENSUS
# Every hold buffer of a level's final database, by path class, by the mode that needs it and by
# what it covers (scripts/hold_census.py explains the split), at the fast corner, from the final
# netlist and parasitics. Four timer sessions a level: func and shift, with and without derates.
CENSUS_DIR := $(BUILD_DIR)/census
CENSUS_THREADS ?= 4
HOLD_CENSUS_MARGIN ?= $(HOLD_MARGIN)
census_libs = $(call corner_libs,$(1),fast) $(if $(filter $(TOP),$(2)),$(BANK_DIR)/views/$(BANK)_fast.lib)
# $(1) level, $(2) mode, $(3) derate (1 or 0), $(4) 1 to write the buffer table
hold_census = LIBS='$(call census_libs,$(2),$(1))' NETLIST=$(BUILD_DIR)/$(1)/final.v \
  SPEF=$(BUILD_DIR)/$(1)/final.spef SDC=flow/sdc/$(1).sdc LEVEL=$(1) MODE=$(2) DERATE=$(3) \
  WRITE_BUFFERS=$(4) OUT_DIR=$(CENSUS_DIR)/$(1) $(STA) -threads $(CENSUS_THREADS) -no_init -no_splash -exit \
  scripts/hold_census.tcl > $(CENSUS_DIR)/$(1)/$(2)_$(3).log 2>&1

hold-census-%: $(FAST_LIBS) $(call shift_libs,$(FAST_LIBS))
	$(call need,$(BUILD_DIR)/$*/final.v $(BUILD_DIR)/$*/final.spef)
	@mkdir -p $(CENSUS_DIR)/$*
	$(call hold_census,$*,func,1,1) || { tail -5 $(CENSUS_DIR)/$*/func_1.log; exit 1; }
	@status=0; \
	  ( $(call hold_census,$*,func,0,0) ) & a=$$!; ( $(call hold_census,$*,shift,1,0) ) & b=$$!; \
	  ( $(call hold_census,$*,shift,0,0) ) & c=$$!; \
	  for job in $$a $$b $$c; do wait $$job || status=1; done; \
	  if [ $$status = 1 ]; then tail -5 $(CENSUS_DIR)/$*/*.log; exit 1; fi
	set -o pipefail; $(PYTHON) scripts/hold_census.py $* $(CENSUS_DIR)/$* $(HOLD_CENSUS_MARGIN) \
	  | tee $(CENSUS_DIR)/$*/census.rst

hold-census: hold-census-$(BANK) hold-census-$(TOP)

# HOLD DRIFT
# Hold slack of every timing-check pin on the tree stage's estimate against the routed, extracted
# final database, at the fast corner in func mode: how far routing moves hold slack, which the
# hold margin must cover.
# $(1) level, $(2) stage, $(3) database, $(4) environment
hold_slack = $(4) CORNERS=fast STAGE=$(2) ODB=$(3) SPEF=$(BUILD_DIR)/$(1)/final.spef \
  OUT=$(CENSUS_DIR)/$(1)/slack_$(2).txt $(OPENROAD) -no_init -no_splash -exit -threads $(CENSUS_THREADS) \
  scripts/hold_slack.tcl > $(CENSUS_DIR)/$(1)/slack_$(2).log 2>&1

hold-drift-%: $(FAST_LIBS)
	$(call need,$(BUILD_DIR)/$*/cts.odb $(BUILD_DIR)/$*/final.odb $(BUILD_DIR)/$*/final.spef)
	@mkdir -p $(CENSUS_DIR)/$*
	@status=0; \
	  ( $(call hold_slack,$*,cts,$(BUILD_DIR)/$*/cts.odb,env $(if $(filter $(TOP),$*),$(TOP_ENV) $(TOP_LATE_VIEWS),$(BANK_ENV)) THREADS=$(CENSUS_THREADS)) ) & a=$$!; \
	  ( $(call hold_slack,$*,final,$(BUILD_DIR)/$*/final.odb,env $(if $(filter $(TOP),$*),$(TOP_ENV) $(TOP_REPORT_VIEWS),$(BANK_ENV)) THREADS=$(CENSUS_THREADS)) ) & b=$$!; \
	  for job in $$a $$b; do wait $$job || status=1; done; \
	  if [ $$status = 1 ]; then tail -5 $(CENSUS_DIR)/$*/slack_*.log; exit 1; fi
	set -o pipefail; $(PYTHON) scripts/hold_drift.py $* $(CENSUS_DIR)/$*/slack_cts.txt \
	  $(CENSUS_DIR)/$*/slack_final.txt | tee $(CENSUS_DIR)/$*/drift.rst

.PHONY: hold-census

# HOLD BUFFERS
# The hold buffers of each routed level against release 1.1's budget: 1,000 in a bank and 3,000 at
# the top. The self-test must see the check fail on a budget below the count and on a missing
# netlist.
BANK_HOLD_BUFFERS_MAX ?= 1000
TOP_HOLD_BUFFERS_MAX ?= 3000
HOLD_BUDGET = $(PYTHON) scripts/hold_budget.py

hold-budget:
	$(call need,$(BANK_DIR)/final.v $(TOP_DIR)/final.v)
	set -o pipefail; status=0; \
	  $(HOLD_BUDGET) $(BANK) $(BANK_DIR)/final.v $(BANK_HOLD_BUFFERS_MAX) || status=1; \
	  $(HOLD_BUDGET) $(TOP) $(TOP_DIR)/final.v $(TOP_HOLD_BUFFERS_MAX) || status=1; \
	  exit $$status

hold-budget-selftest:
	$(call need,$(BANK_DIR)/final.v)
	$(call expect_failure,$(REPORTS_DIR)/selftest/hold_budget_low.log,\
	  $(HOLD_BUDGET) $(BANK) $(BANK_DIR)/final.v 0,over the budget of 0)
	$(call expect_failure,$(REPORTS_DIR)/selftest/hold_budget_missing.log,\
	  $(HOLD_BUDGET) $(BANK) $(REPORTS_DIR)/selftest/absent.v 1000,cannot read)

.PHONY: hold-budget hold-budget-selftest

# CELLS BY UNIT
# Each level is synthesized again with its hierarchy kept, in a folder of its own, so that the
# flow's netlist and stamps stay as they are. Units mapped alone need more cells than in the flat
# netlist: port buffers, and inversions that the mapper cannot move across a unit's ports.
UNITS_DIR := $(BUILD_DIR)/units
UNIT_CELLS = $(PYTHON) scripts/unit_cells.py

$(UNITS_DIR)/%/unit_stat.rpt: $(TOP_RTL) $(SLOW_LIBS) scripts/unit_cells.tcl
	@mkdir -p $(@D)
	env $(if $(filter $(BANK),$*),$(BANK_ENV),$(TOP_ENV)) UNIT_DIR=$(@D) YOSYS_MAX_THREADS=$(THREADS) \
	  $(YOSYS) -c scripts/unit_cells.tcl > $(@D)/unit_cells.log 2>&1 || { tail -20 $(@D)/unit_cells.log; exit 1; }

unit-cells: $(UNITS_DIR)/$(BANK)/unit_stat.rpt $(UNITS_DIR)/$(TOP)/unit_stat.rpt
	set -o pipefail; for level in $(BANK) $(TOP); do \
	  $(UNIT_CELLS) $(UNITS_DIR)/$$level/unit_stat.rpt $(UNITS_DIR)/$$level/port_buffers.rpt \
	    | tee $(UNITS_DIR)/$$level/unit_cells.rst || exit 1; \
	done

.PHONY: unit-cells

# The same from the files that the tree and global-route stages write of their own timing
# (reports/*_hold_slack.txt, both corners loaded), against the routed, extracted final database.
hold-drift-stages-%: $(FAST_LIBS)
	$(call need,$(BUILD_DIR)/$*/reports/cts_hold_slack.txt $(BUILD_DIR)/$*/reports/global_route_hold_slack.txt \
	  $(BUILD_DIR)/$*/final.odb $(BUILD_DIR)/$*/final.spef)
	@mkdir -p $(CENSUS_DIR)/$*
	$(call hold_slack,$*,final,$(BUILD_DIR)/$*/final.odb,env $(if $(filter $(TOP),$*),$(TOP_ENV) $(TOP_REPORT_VIEWS),$(BANK_ENV)) THREADS=$(CENSUS_THREADS)) \
	  || { tail -5 $(CENSUS_DIR)/$*/slack_final.log; exit 1; }
	set -o pipefail; for stage in cts global_route; do \
	  $(PYTHON) scripts/hold_drift.py $* $(BUILD_DIR)/$*/reports/$${stage}_hold_slack.txt \
	    $(CENSUS_DIR)/$*/slack_final.txt | tee $(CENSUS_DIR)/$*/drift_$$stage.rst || exit 1; \
	done
