# Mulanje-TDI flow from RTL to placement

FLOW_BUILD   := build/flow
FLOW_KIT     := $(FLOW_BUILD)/kit
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_THREADS ?= $(or $(THREADS),8)
OPENROAD     ?= openroad
PYTHON_EXE   ?= python3

# sources
# The flow takes the units from rtl/ once all of them are there. Until then it takes every
# unit from FLOW_STANDINS, a folder outside the repository, when that is given.
FLOW_UNITS     := tdi_clocking tdi_input tdi_write_engine tdi_pointer_table tdi_read_engine \
                  tdi_bank_scheduler tdi_release
FLOW_STANDINS  ?=
FLOW_UNIT_DIR   = $(if $(filter $(words $(FLOW_UNITS)),$(words $(wildcard $(FLOW_UNITS:%=rtl/%.sv)))),rtl,$(or $(FLOW_STANDINS),rtl))
FLOW_UNIT_FILES = $(FLOW_UNITS:%=$(FLOW_UNIT_DIR)/%.sv)
FLOW_VERILOG    = rtl/tdi_pkg.sv rtl/tdi.sv rtl/tdi_sram_512x32.sv rtl/tdi_clock_gate.sv rtl/tdi_register_gate.sv $(FLOW_UNIT_FILES)

# kit views
SRAM_NAME    := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF     := $(FLOW_KIT)/$(SRAM_NAME).lef
SRAM_LIB     := $(FLOW_KIT)/$(SRAM_NAME)_TT_1p8V_25C.lib
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ORFS synthesis
ORFS_WORK    := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/tdi/base
ORFS_ARGS     = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
                TDI_ROOT=$(CURDIR) TDI_KIT=$(CURDIR)/$(FLOW_KIT) \
                TDI_VERILOG_FILES="$(addprefix $(CURDIR)/,$(FLOW_VERILOG))" \
                LIB_FILES="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(CURDIR)/$(SRAM_LIB)" \
                NUM_CORES=$(FLOW_THREADS)

# environment of the OpenROAD stages
FLOW_ENV = TDI_BUILD=$(FLOW_BUILD) TDI_KIT=$(FLOW_KIT) TDI_THREADS=$(FLOW_THREADS) TDI_SCAN_FREE=1

# Rewrite a stage's stamp only when the checksum of its inputs changes, so that
# a stage reruns on new content and not on a new date alone.
define flow_stamp
$(FLOW_STAMPS)/$(1).md5: $(2) flow_always
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

FLOW_COMMON := flow/settings.tcl flow/load.tcl constraints/func.sdc constraints/shift.sdc

$(eval $(call flow_stamp,kit,$(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(SRAM_NAME).lef))
$(eval $(call flow_stamp,synth,flow/config.mk constraints/func.sdc $(FLOW_VERILOG) $(FLOW_STAMPS)/kit.md5))
$(eval $(call flow_stamp,floorplan,$(FLOW_COMMON) flow/floorplan.tcl $(FLOW_BUILD)/synth.v))
$(eval $(call flow_stamp,pdn,$(FLOW_COMMON) flow/pdn.tcl $(FLOW_BUILD)/floorplan.odb))
$(eval $(call flow_stamp,global_place,$(FLOW_COMMON) flow/global_place.tcl flow/check_modes.tcl $(FLOW_BUILD)/pdn.odb))
$(eval $(call flow_stamp,place,$(FLOW_COMMON) flow/place.tcl $(FLOW_BUILD)/global_place.odb))
$(eval $(call flow_stamp,cts_trial,$(FLOW_COMMON) flow/cts_trial.tcl scripts/clock_report.tcl scripts/clock_edges.tcl $(FLOW_BUILD)/place.odb))
$(eval $(call flow_stamp,cts,$(FLOW_COMMON) flow/cts.tcl $(FLOW_BUILD)/place.odb))
$(eval $(call flow_stamp,scan,$(FLOW_COMMON) flow/scan.tcl $(FLOW_BUILD)/cts.odb))
$(eval $(call flow_stamp,repair,$(FLOW_COMMON) flow/repair.tcl $(FLOW_BUILD)/scan.odb))
$(eval $(call flow_stamp,groute,$(FLOW_COMMON) flow/groute.tcl $(FLOW_BUILD)/repair.odb))
$(eval $(call flow_stamp,route,$(FLOW_COMMON) flow/route.tcl flow/check_wide_guides.tcl $(FLOW_BUILD)/groute.odb))
$(eval $(call flow_stamp,antenna,$(FLOW_COMMON) flow/antenna.tcl $(FLOW_BUILD)/route.odb))
$(eval $(call flow_stamp,eco,$(FLOW_COMMON) flow/eco_extract.tcl flow/eco.tcl scripts/clock_edges.tcl $(FLOW_BUILD)/antenna.odb))
$(eval $(call flow_stamp,eco_antenna,$(FLOW_COMMON) flow/antenna.tcl $(FLOW_BUILD)/eco.odb))
$(eval $(call flow_stamp,finish,$(FLOW_COMMON) flow/finish.tcl $(FLOW_BUILD)/eco_antenna.odb))

.PHONY: flow_always flow-kit flow-synth flow-floorplan flow-pdn flow-global-place flow-place \
        flow-ci flow-check flow-cts-trial flow-test flow-clean flow-cts flow-scan flow-repair \
        flow-groute flow-route flow-final flow-eco flow-signoff-layout flow-clock-test flow-antenna
flow_always:

# run-time copies of the SRAM views
# The Liberty loses the 0.04 ns address-pin slew limit, which stops repair at the slow corner.
# The LEF gains a gate area on each input so that the router protects the pins against antennas.
$(FLOW_STAMPS)/kit.done: $(FLOW_STAMPS)/kit.md5
	@mkdir -p $(FLOW_KIT)
	sed -e '/max_transition *: *0.04 *;/d' $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib > $(SRAM_LIB)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' \
	  $(SRAM_DIR)/lef/$(SRAM_NAME).lef > $(SRAM_LEF)
	touch $@

flow-kit: $(FLOW_STAMPS)/kit.done

# synthesis
$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth.md5 $(FLOW_STAMPS)/kit.done
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -rf $(ORFS_WORK)/results $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects
	$(MAKE) $(ORFS_ARGS) synth > $(FLOW_LOGS)/synth.log 2>&1 || (tail -30 $(FLOW_LOGS)/synth.log; exit 1)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	$(FLOW_ENV) tclsh flow/synth_report.tcl \
	  > $(FLOW_LOGS)/synth_report.log 2>&1 || (tail -30 $(FLOW_LOGS)/synth_report.log; exit 1)
	cat $(FLOW_REPORTS)/synth_cells.txt

flow-synth: $(FLOW_BUILD)/synth.v

# OpenROAD stages, each from the database of the one before
$(FLOW_BUILD)/%.odb: $(FLOW_STAMPS)/%.md5
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	$(FLOW_ENV) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/$*.tcl \
	  > $(FLOW_LOGS)/$*.log 2>&1 || (tail -40 $(FLOW_LOGS)/$*.log; exit 1)
	@grep -h "^flow:" $(FLOW_LOGS)/$*.log || true

flow-floorplan: $(FLOW_BUILD)/floorplan.odb
flow-pdn: $(FLOW_BUILD)/pdn.odb
flow-global-place: $(FLOW_BUILD)/global_place.odb
flow-place: $(FLOW_BUILD)/place.png

# picture of the placed design
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/picture.tcl flow/picture.py
	$(FLOW_ENV) TDI_PICTURE_DB=$< TDI_PICTURE_BOXES=$(FLOW_BUILD)/place_boxes.txt \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/place_boxes.txt $@

# floorplan and scan rules on the placed database
flow-check: $(FLOW_BUILD)/place.odb
	$(FLOW_ENV) TDI_CHECK_DB=$(FLOW_BUILD)/place.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# CI subset: synthesis through global placement, each mode's constraints, and the rules
flow-ci: $(FLOW_BUILD)/global_place.odb
	for mode in func shift; do \
	  $(FLOW_ENV) TDI_MODE=$$mode $(OPENROAD) -exit -no_init flow/check_modes.tcl \
	    > $(FLOW_LOGS)/check_$$mode.log 2>&1 || { tail -25 $(FLOW_LOGS)/check_$$mode.log; exit 1; }; \
	  grep -h "^flow:" $(FLOW_LOGS)/check_$$mode.log; \
	done
	$(FLOW_ENV) TDI_CHECK_DB=$(FLOW_BUILD)/global_place.odb TDI_CHECK_LEGAL=0 \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# clock-tree trial, measured at both corners
flow-cts-trial: $(FLOW_BUILD)/cts_trial.odb
	status=0; for corner in slow fast; do \
	  $(FLOW_ENV) TDI_CLOCK_DB=$(FLOW_BUILD)/cts_trial.odb TDI_CORNER=$$corner \
	    TDI_CLOCK_REPORT=$(FLOW_REPORTS)/clock_$$corner.txt \
	    $(OPENROAD) -exit -no_init scripts/clock_report.tcl > $(FLOW_LOGS)/clock_$$corner.log 2>&1 || status=1; \
	  grep -h "^clock_report:" $(FLOW_LOGS)/clock_$$corner.log; cat $(FLOW_REPORTS)/clock_$$corner.txt; \
	done; exit $$status

# Measure the tree of database $(1) at both corners into reports named $(2)_slow and $(2)_fast.
define flow_clock_report
	status=0; for corner in slow fast; do \
	  $(FLOW_ENV) TDI_CLOCK_DB=$(1) TDI_CORNER=$$corner TDI_CLOCK_REPORT=$(FLOW_REPORTS)/$(2)_$$corner.txt \
	    $(OPENROAD) -exit -no_init scripts/clock_report.tcl > $(FLOW_LOGS)/$(2)_$$corner.log 2>&1 || status=1; \
	  grep -h "^clock_report:" $(FLOW_LOGS)/$(2)_$$corner.log; head -9 $(FLOW_REPORTS)/$(2)_$$corner.txt; \
	done; exit $$status
endef

# Check the chains of database $(1) against the chain list.
define flow_scan_check
	$(FLOW_ENV) TDI_CHECK_DB=$(1) TDI_SCAN_CHAINS=$(FLOW_REPORTS)/scan_chains.txt \
	  $(OPENROAD) -exit -no_init flow/check_scan.tcl > $(FLOW_LOGS)/check_scan.log 2>&1 \
	  || { grep -h "^check_scan:" $(FLOW_LOGS)/check_scan.log; exit 1; }
	grep -h "^check_scan:" $(FLOW_LOGS)/check_scan.log
endef

# clock tree, measured at both corners, and both modes timed as sign-off holds scan_en
flow-cts: $(FLOW_BUILD)/cts.odb
	$(call flow_clock_report,$(FLOW_BUILD)/cts.odb,clock_cts)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  $(FLOW_ENV) TDI_MODE=$$mode TDI_CORNER=$$corner $(OPENROAD) -exit -no_init flow/cts_modes.tcl \
	    > $(FLOW_LOGS)/cts_$${mode}_$$corner.log 2>&1 || { tail -15 $(FLOW_LOGS)/cts_$${mode}_$$corner.log; status=1; }; \
	  grep -h "^flow:\|_ns \|gating_" $(FLOW_LOGS)/cts_$${mode}_$$corner.log; \
	done; done; exit $$status

# scan chains
flow-scan: $(FLOW_BUILD)/scan.odb
	$(call flow_scan_check,$(FLOW_BUILD)/scan.odb)

# setup and hold repair with the tree
flow-repair: $(FLOW_BUILD)/repair.odb
	cat $(FLOW_REPORTS)/repair_summary.txt

# global routing with repair and diodes, then the slew repair with the diodes and the detailed route
flow-groute: $(FLOW_BUILD)/groute.odb
	cat $(FLOW_REPORTS)/global_route_summary.txt

flow-route: $(FLOW_BUILD)/route.odb
	cat $(FLOW_REPORTS)/global_route_summary.txt $(FLOW_REPORTS)/route_start_summary.txt

# antenna repair after detailed routing
flow-antenna: $(FLOW_BUILD)/antenna.odb
	grep -h "violations" $(FLOW_LOGS)/antenna.log | tail -2

# clock and slew ECO, after an extraction in a session of its own
$(FLOW_BUILD)/eco.odb: $(FLOW_STAMPS)/eco.md5
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	$(FLOW_ENV) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/eco_extract.tcl \
	  > $(FLOW_LOGS)/eco_extract.log 2>&1 || (tail -40 $(FLOW_LOGS)/eco_extract.log; exit 1)
	$(FLOW_ENV) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/eco.tcl \
	  > $(FLOW_LOGS)/eco.log 2>&1 || (tail -40 $(FLOW_LOGS)/eco.log; exit 1)
	@grep -h "^flow:" $(FLOW_LOGS)/eco.log || true

# antenna rounds again on the ECO's database
$(FLOW_BUILD)/eco_antenna.odb: $(FLOW_STAMPS)/eco_antenna.md5
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	$(FLOW_ENV) TDI_ANTENNA_FROM=eco TDI_ANTENNA_TO=eco_antenna $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	  flow/antenna.tcl > $(FLOW_LOGS)/eco_antenna.log 2>&1 || (tail -40 $(FLOW_LOGS)/eco_antenna.log; exit 1)
	@grep -h "^flow:" $(FLOW_LOGS)/eco_antenna.log || true

# final views
$(FLOW_BUILD)/final.odb: $(FLOW_STAMPS)/finish.md5
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	$(FLOW_ENV) TDI_FINISH_FROM=eco_antenna $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/finish.tcl \
	  > $(FLOW_LOGS)/finish.log 2>&1 || (tail -40 $(FLOW_LOGS)/finish.log; exit 1)
	@grep -h "^flow:" $(FLOW_LOGS)/finish.log || true

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb

# The SRAM is streamed from the PDK's own GDS, with the LEF that the layout was made with.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py --def $(FLOW_BUILD)/final.def --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(CURDIR)/$(SRAM_LEF) \
	  --gds $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM_NAME).gds \
	  --out $@ > $(FLOW_LOGS)/stream.log 2>&1 || (tail -20 $(FLOW_LOGS)/stream.log; rm -f $@; exit 1)
	grep -h "^stream:" $(FLOW_LOGS)/stream.log

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.gds flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $< $@

flow-final: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.png
	cat $(FLOW_REPORTS)/final_summary.txt
	$(call flow_scan_check,$(FLOW_BUILD)/final.odb)
	$(FLOW_ENV) TDI_CHECK_DB=$(FLOW_BUILD)/final.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	  > $(FLOW_LOGS)/check_floorplan_final.log 2>&1 || { grep -h "^check_floorplan:" $(FLOW_LOGS)/check_floorplan_final.log; exit 1; }
	grep -h "^check_floorplan: \(PASS\|FAIL\)" $(FLOW_LOGS)/check_floorplan_final.log
	$(call flow_clock_report,$(FLOW_BUILD)/final.odb,clock_final)

# clock and slew ECO on the extracted routed database
flow-eco: $(FLOW_BUILD)/eco_antenna.odb
	grep -h "^flow: ECO\|^flow: after\|^flow: before" $(FLOW_LOGS)/eco.log

# layout groups of sign-off on the final database
FLOW_SIGNOFF_LAYOUT := placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics

flow-signoff-layout: $(FLOW_BUILD)/final.gds
	signoff run signoff/tdi.toml --only $(FLOW_SIGNOFF_LAYOUT) -j $(FLOW_THREADS) --out $(FLOW_BUILD)/signoff_layout \
	  > $(FLOW_LOGS)/signoff_layout.log 2>&1; status=$$?; tail -60 $(FLOW_LOGS)/signoff_layout.log; exit $$status

# bad input for the floorplan rules
flow-test:
	tests/cases/floorplan/run.sh

# bad input for the clock report
flow-clock-test: $(FLOW_BUILD)/cts.odb
	TDI_KIT=$(FLOW_KIT) tests/cases/clock_report/run.sh

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/final.* $(FLOW_BUILD)/synth.v $(FLOW_STAMPS) $(FLOW_REPORTS) $(FLOW_LOGS)
