# Mulanje-TDI hand-off and full sign-off

VIEWS_BUILD   := build/views
VIEWS_DIR     := $(VIEWS_BUILD)/handoff
VIEWS_LOGS    := $(VIEWS_BUILD)/logs
VIEWS_DB      ?= build/flow/final.odb
VIEWS_NETLIST ?= build/flow/final.v
VIEWS_GDS     ?= build/flow/final.gds
VIEWS_CHAINS  ?= build/flow/reports/scan_chains.txt
VIEWS_THREADS ?= 4
VIEWS_CPUS    ?=
VIEWS_PIN      = $(if $(VIEWS_CPUS),taskset -c $(VIEWS_CPUS))
VIEWS_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEWS_SPEF    := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/tdi_%.spef)
VIEWS_FILES   := $(VIEWS_DIR)/tdi.gds $(VIEWS_DIR)/tdi.lef $(VIEWS_DIR)/tdi.v $(VIEWS_SPEF) \
                 $(VIEWS_DIR)/tdi_func.sdc $(VIEWS_DIR)/tdi_shift.sdc $(VIEWS_CORNERS:%=$(VIEWS_DIR)/tdi_%.lib)

.PHONY: scan-shift scan-shift-test tables views views-check views-check-test views-copy signoff signoff-command

# scan shift through every chain of the final netlist
scan-shift: $(VIEWS_NETLIST)
	$(VIEWS_PIN) scripts/scan_shift.sh --netlist $(VIEWS_NETLIST) --chains $(VIEWS_CHAINS) --out $(VIEWS_BUILD)/scan_shift

# Run the scan shift on broken chain reports and a broken netlist. Each must fail.
scan-shift-test: $(VIEWS_NETLIST)
	TDI_SCAN_NETLIST=$(VIEWS_NETLIST) TDI_SCAN_CHAINS=$(VIEWS_CHAINS) $(VIEWS_PIN) tests/cases/scan_shift/run.sh

# Run one openroad session of flow/views.tcl: log name, view, then its variables.
define views_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	TDI_VIEWS_DB=$(VIEWS_DB) TDI_VIEWS_DIR=$(VIEWS_DIR) TDI_VIEW=$(2) $(3) \
	  $(VIEWS_PIN) $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) flow/views.tcl \
	  > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(1).log; exit 1; }
	@grep -h "^views:" $(VIEWS_LOGS)/$(1).log
endef

# layout and netlist
$(VIEWS_DIR)/tdi.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/tdi.v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# abstract
$(VIEWS_DIR)/tdi.lef: $(VIEWS_DB) flow/views.tcl
	$(call views_session,lef,lef)

# parasitics, one corner per session
$(VIEWS_DIR)/tdi_%.spef: $(VIEWS_DB) flow/views.tcl
	$(call views_session,spef_$*,spef,TDI_CORNER=$*)

# constraints with the budgets resolved
$(VIEWS_DIR)/tdi_%.sdc: constraints/%.sdc $(VIEWS_SPEF) flow/views.tcl
	$(call views_session,sdc_$*,sdc,TDI_MODE=$*)

# timing models, one corner per session
$(VIEWS_DIR)/tdi_%.lib: $(VIEWS_DIR)/tdi_func.sdc $(VIEWS_DIR)/tdi_%.spef flow/views.tcl
	$(call views_session,liberty_$*,liberty,TDI_CORNER=$*)

views: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES)

# Check the abstract, the timing models and the constraints. A missing view fails.
views-check:
	$(VIEWS_PIN) scripts/views_check.sh --views $(VIEWS_DIR) --out $(VIEWS_BUILD)/check

# Run the view checks on broken copies of the views. Each must fail.
views-check-test:
	TDI_VIEWS_DIR=$(VIEWS_DIR) TDI_VIEWS_TEST_WORK=$(VIEWS_BUILD)/check_test $(VIEWS_PIN) tests/cases/views/run.sh

# Copy the small views to views/ for committing, where [[rebuilt]] compares them with the build.
VIEWS_COMMITTED := $(VIEWS_DIR)/tdi.lef $(VIEWS_CORNERS:%=$(VIEWS_DIR)/tdi_%.lib) \
                   $(VIEWS_DIR)/tdi_func.sdc $(VIEWS_DIR)/tdi_shift.sdc
views-copy: $(VIEWS_COMMITTED)
	@mkdir -p views
	cp $(VIEWS_COMMITTED) views/
	printf '%s\n' "These files are written by make views (flow/views.tcl) and copied here by" \
	  "make views-copy. Do not edit them. signoff run checks them against build/views/handoff." > views/README

# slack, exceptions, insertion delay and skew
tables: $(VIEWS_SPEF)
	$(VIEWS_PIN) scripts/handoff_tables.sh --database $(VIEWS_DB) --spef-dir $(VIEWS_DIR) \
	  --out $(VIEWS_BUILD) --threads $(VIEWS_THREADS)

# the sign-off command on the final layout
signoff-command: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_LOGS)
	signoff run signoff/tdi.toml -j 8 --out $(SIGNOFF_OUT)/tdi 2>&1 | tee $(VIEWS_LOGS)/signoff.log; \
	  status=$${PIPESTATUS[0]}; \
	  grep -q "^SIGNOFF PASS" $(VIEWS_LOGS)/signoff.log && [ $$status -eq 0 ]

# Build the layout through the flow's own targets, then run every check.
# flow-final runs the chain trace, check_floorplan and the clock report at ss and ff.
# Nothing else runs when the flow stops short of the GDS, because each later step
# would only start the failed stage again.
SIGNOFF_STEPS := flow-final views signoff-command four-state bench-checks-test scan-shift scan-shift-test \
                 flow-clock-test views-check views-check-test tables

signoff:
	@echo "signoff: layout started $$(date -u +%H:%M:%S)"; \
	if ! $(MAKE) --no-print-directory $(VIEWS_GDS); then \
	  echo "signoff: the flow stopped short of $(VIEWS_GDS)"; \
	  echo "signoff: FAIL"; exit 1; \
	fi; \
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step started $$(date -u +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory $$step; then echo "signoff: $$step passed"; \
	  else echo "signoff: $$step FAILED"; failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS, every step passed"
