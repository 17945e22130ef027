# ABR chip build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_BUILD ?= build/flow
export FLOW_BUILD
export TMPDIR := /tmp

STAMPS := $(FLOW_BUILD)/stamps
REPORTS := $(FLOW_BUILD)/reports
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG ?= signoff/abr_chip.toml
export RTL_FILES

SDC_FILES := sdc/abr_chip.sdc sdc/scan_chains.sdc sdc/func.sdc sdc/shift.sdc sdc/bist.sdc
VIEWS := views/pvt_monitor.lef views/pvt_monitor_slow.lib views/pvt_monitor_typ.lib views/pvt_monitor_fast.lib
SETTINGS := flow/settings.tcl

SYNTH_INPUTS := flow/synth.tcl flow/digest.tcl $(RTL_FILES) $(VIEWS)

# Synthesis reads only these settings, so other settings edits leave the netlist alone
SYNTH_SETTINGS := design_name kit_dir synth_corner core_period_ps dont_use_cells tie_high tie_low corner_libs
FLOORPLAN_INPUTS := flow/floorplan.tcl $(SETTINGS) $(SDC_FILES) $(VIEWS) $(FLOW_BUILD)/synth.v
PDN_INPUTS := flow/pdn.tcl $(SETTINGS) $(FLOW_BUILD)/floorplan.odb
CTS_INPUTS := flow/cts.tcl $(SETTINGS) $(SDC_FILES) $(FLOW_BUILD)/place.odb
GRT_INPUTS := flow/grt.tcl $(SETTINGS) $(SDC_FILES) $(FLOW_BUILD)/cts.odb
ROUTE_INPUTS := flow/route.tcl $(SETTINGS) $(SDC_FILES) $(FLOW_BUILD)/grt.odb
ECO_INPUTS := flow/eco.tcl flow/extract.tcl $(SETTINGS) $(SDC_FILES) $(FLOW_BUILD)/route.odb
WIDEN_INPUTS := flow/widen.tcl flow/widen_session.tcl flow/widen.py flow/blockages.tcl $(SETTINGS) $(FLOW_BUILD)/eco.odb
FINAL_INPUTS := flow/final.tcl flow/blockages.tcl $(SETTINGS) $(SDC_FILES) $(FLOW_BUILD)/widen.odb
GDS_INPUTS := flow/gds.py flow/fill.py $(SETTINGS) views/pvt_monitor.lef $(FLOW_BUILD)/final.odb
PLACE_INPUTS := flow/place.tcl flow/spares.tcl flow/picture.py $(SETTINGS) $(SDC_FILES) $(FLOW_BUILD)/pdn.odb

PICTURE_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef,$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef,$(KIT)/sg13g2_io/lef/sg13g2_io.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef,$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef,$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef,$(CURDIR)/views/pvt_monitor.lef

.PHONY: all synth floorplan pdn place cts grt route eco widen final gds views check-floorplan check-floorplan-bad bench lint clean-flow FORCE

all: place check-floorplan

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
widen: $(FLOW_BUILD)/widen.odb
final: $(FLOW_BUILD)/final.odb

# Content hashes of each stage's inputs; a stamp is rewritten only when its hash changes
define stamp
	@mkdir -p $(STAMPS)
	@{ cat $(1); $(if $(2),tclsh flow/digest.tcl $(2);) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(STAMPS)/floorplan.sha: $(FLOW_BUILD)/synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/pdn.sha: $(FLOW_BUILD)/floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS))

$(STAMPS)/place.sha: $(FLOW_BUILD)/pdn.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

$(STAMPS)/cts.sha: $(FLOW_BUILD)/place.odb FORCE
	$(call stamp,$(CTS_INPUTS))

$(STAMPS)/grt.sha: $(FLOW_BUILD)/cts.odb FORCE
	$(call stamp,$(GRT_INPUTS))

$(STAMPS)/route.sha: $(FLOW_BUILD)/grt.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(STAMPS)/eco.sha: $(FLOW_BUILD)/route.odb FORCE
	$(call stamp,$(ECO_INPUTS))

$(STAMPS)/widen.sha: $(FLOW_BUILD)/eco.odb FORCE
	$(call stamp,$(WIDEN_INPUTS))

$(STAMPS)/final.sha: $(FLOW_BUILD)/widen.odb FORCE
	$(call stamp,$(FINAL_INPUTS))

$(STAMPS)/gds.sha: $(FLOW_BUILD)/final.odb FORCE
	$(call stamp,$(GDS_INPUTS))

# Stages
$(FLOW_BUILD)/synth.v: $(STAMPS)/synth.sha
	@echo "synth: yosys on $(words $(RTL_FILES)) files"
	yosys -c flow/synth.tcl > $(FLOW_BUILD)/synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/synth.log; exit 1)
	@grep -h "^logic_cells" $(REPORTS)/synth_figures.txt

$(FLOW_BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	@echo "floorplan: openroad"
	openroad -no_init -exit flow/floorplan.tcl > $(FLOW_BUILD)/floorplan.log 2>&1 || (tail -20 $(FLOW_BUILD)/floorplan.log; exit 1)
	@grep -h "^floorplan:" $(FLOW_BUILD)/floorplan.log

$(FLOW_BUILD)/pdn.odb: $(STAMPS)/pdn.sha
	@echo "pdn: openroad"
	openroad -no_init -exit flow/pdn.tcl > $(FLOW_BUILD)/pdn.log 2>&1 || (tail -20 $(FLOW_BUILD)/pdn.log; exit 1)

$(FLOW_BUILD)/place.odb: $(STAMPS)/place.sha
	@echo "place: openroad"
	openroad -no_init -exit flow/place.tcl > $(FLOW_BUILD)/place.log 2>&1 || (tail -30 $(FLOW_BUILD)/place.log; exit 1)
	@grep -h "^place:" $(FLOW_BUILD)/place.log
	klayout -b -rd def_file=$(abspath $(FLOW_BUILD)/place.def) -rd png_file=$(abspath $(REPORTS)/place.png) \
	    -rd lef_files=$(PICTURE_LEFS) -r flow/picture.py > $(FLOW_BUILD)/picture.log 2>&1

$(FLOW_BUILD)/cts.odb: $(STAMPS)/cts.sha
	@echo "cts: openroad"
	openroad -no_init -exit flow/cts.tcl > $(FLOW_BUILD)/cts.log 2>&1 || (tail -30 $(FLOW_BUILD)/cts.log; exit 1)
	@grep -h "^cts:" $(FLOW_BUILD)/cts.log

$(FLOW_BUILD)/grt.odb: $(STAMPS)/grt.sha
	@echo "grt: openroad"
	openroad -no_init -exit flow/grt.tcl > $(FLOW_BUILD)/grt.log 2>&1 || (tail -30 $(FLOW_BUILD)/grt.log; exit 1)
	@grep -h "^grt:" $(FLOW_BUILD)/grt.log

$(FLOW_BUILD)/route.odb: $(STAMPS)/route.sha
	@echo "route: openroad"
	openroad -no_init -exit flow/route.tcl > $(FLOW_BUILD)/route.log 2>&1 || (tail -30 $(FLOW_BUILD)/route.log; exit 1)
	@grep -h "^route:" $(FLOW_BUILD)/route.log

$(FLOW_BUILD)/eco.odb: $(STAMPS)/eco.sha
	@echo "eco: openroad"
	openroad -no_init -exit flow/eco.tcl > $(FLOW_BUILD)/eco.log 2>&1 || (tail -30 $(FLOW_BUILD)/eco.log; exit 1)
	@grep -h "^eco:" $(FLOW_BUILD)/eco.log

$(FLOW_BUILD)/widen.odb: $(STAMPS)/widen.sha
	@echo "widen: openroad"
	openroad -no_init -exit flow/widen.tcl > $(FLOW_BUILD)/widen.log 2>&1 || (tail -30 $(FLOW_BUILD)/widen.log; exit 1)
	@grep -h "^widen:" $(FLOW_BUILD)/widen.log

$(FLOW_BUILD)/final.odb: $(STAMPS)/final.sha
	@echo "final: openroad"
	openroad -no_init -exit flow/final.tcl > $(FLOW_BUILD)/final.log 2>&1 || (tail -30 $(FLOW_BUILD)/final.log; exit 1)
	@grep -h "^final:" $(FLOW_BUILD)/final.log
	@# The commit that made the final database, for the IR and EM report (scripts/ir_em_report.py reads this stamp); "-dirty" if files differ from it
	@rm -f $(FLOW_BUILD)/commit
	@if git rev-parse --verify -q HEAD > /dev/null 2>&1; then \
	    echo "$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo -dirty)" > $(FLOW_BUILD)/commit; cat $(FLOW_BUILD)/commit; fi

# GDS: seal ring, stream with the kit's cell layouts, and fill
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

gds: $(FLOW_BUILD)/final.gds

# Write the GDS of DEF $(1) into folder $(2)
define write_gds
	@echo "gds: seal ring, stream and fill of $(1)"
	@mkdir -p $(2)
	die=$$(awk '/^DIEAREA/ { print $$7 / 1000; exit }' $(1)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
	    -rd width=$$die -rd height=$$die -rd output=$(abspath $(2))/sealring.gds > $(2)/sealring.log 2>&1
	klayout -b -r flow/gds.py -rd def_file=$(1) -rd gds_file=$(2)/final.gds \
	    -rd sealring_file=$(2)/sealring.gds > $(2)/gds.log 2>&1 || (tail -20 $(2)/gds.log; exit 1)
	@grep -h "^gds:" $(2)/gds.log | tail -3
endef

$(FLOW_BUILD)/final.gds: $(STAMPS)/gds.sha
	$(call write_gds,$(FLOW_BUILD)/final.def,$(FLOW_BUILD))
	@echo "gds: sha256 $$(sha256sum $(FLOW_BUILD)/final.gds | cut -d' ' -f1)"

# A second write of the GDS from the same DEF must give the same bytes
.PHONY: gds-repeat
gds-repeat: $(FLOW_BUILD)/final.gds
	$(call write_gds,$(FLOW_BUILD)/final.def,$(FLOW_BUILD)/gds_repeat)
	@first=$$(sha256sum < $(FLOW_BUILD)/final.gds | cut -d' ' -f1); second=$$(sha256sum < $(FLOW_BUILD)/gds_repeat/final.gds | cut -d' ' -f1); \
	if cmp -s $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/gds_repeat/final.gds; then \
	    echo "gds-repeat: PASS, both writes give SHA-256 $$first"; \
	else \
	    echo "gds-repeat: FAIL, the writes differ ($$first and $$second)"; exit 1; \
	fi

# Picture of the routed layout (runs/route.png is a copy of it from the release build)
# Spare cells over the placed layout, from the list that the placement stage writes
.PHONY: spares-picture
spares-picture: $(FLOW_BUILD)/place.odb
	klayout -b -rd def_file=$(abspath $(FLOW_BUILD)/place.def) -rd png_file=$(abspath $(REPORTS)/spares.png) \
	    -rd spares_file=$(abspath $(REPORTS)/spares.txt) -rd lef_files=$(PICTURE_LEFS) -r flow/picture.py \
	    > $(FLOW_BUILD)/spares_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/spares_picture.log; exit 1; }
	@grep "^picture:" $(FLOW_BUILD)/spares_picture.log

.PHONY: route-picture
route-picture: $(FLOW_BUILD)/final.odb
	klayout -b -rd def_file=$(abspath $(FLOW_BUILD)/final.def) -rd png_file=$(abspath $(REPORTS)/route.png) \
	    -rd lef_files=$(PICTURE_LEFS) -r flow/picture.py > $(FLOW_BUILD)/route_picture.log 2>&1
	@echo "route-picture: wrote $(REPORTS)/route.png"

# Hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC
VIEW_DIR := $(FLOW_BUILD)/views

views: $(FLOW_BUILD)/final.gds
	rm -rf $(VIEW_DIR)
	@mkdir -p $(VIEW_DIR)
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner VIEW_MODE=func openroad -no_init -exit flow/views.tcl > $(FLOW_BUILD)/views_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/views_$$corner.log; exit 1; }; \
	    grep -h "^views:" $(FLOW_BUILD)/views_$$corner.log; \
	done
	for mode in shift bist; do \
	    VIEW_CORNER=typ VIEW_MODE=$$mode openroad -no_init -exit flow/views.tcl > $(FLOW_BUILD)/views_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/views_$$mode.log; exit 1; }; \
	    grep -h "^views:" $(FLOW_BUILD)/views_$$mode.log; \
	done
	cp $(FLOW_BUILD)/final.gds $(VIEW_DIR)/abr_chip.gds
	cp $(FLOW_BUILD)/final.v $(VIEW_DIR)/abr_chip.v
	cp $(FLOW_BUILD)/final_pg.v $(VIEW_DIR)/abr_chip_pg.v
	@mkdir -p $(VIEW_DIR)/pvt_monitor
	cp $(VIEWS) views/pvt_monitor.cdl rtl/pvt_monitor.sv $(VIEW_DIR)/pvt_monitor/
	@echo "views: $$(find $(VIEW_DIR) -type f | wc -l) files in $(VIEW_DIR)"

# Hand-off checks: IR and EM report, memory BIST on the final netlist, views against a timing without the board driver
.PHONY: ir-em-report ir-em-report-bad bist-final bist-final-bad check-views check-views-bad

IR_EM_REPORT := doc/ir_em_report.rst

ir-em-report: check-em
	openroad -no_splash -python -exit scripts/ir_em_report.py --config $(SIGNOFF_CONFIG) --run $(SIGNOFF_RUN) --em $(CHECKS)/em.txt \
	    --layout $(FLOW_BUILD)/final.odb --output $(IR_EM_REPORT)

# The report must fail on a copy of the sign-off run whose VDD current file has lost its current column
IR_EM_BAD := build/ir_em_bad

ir-em-report-bad:
	@echo "ir-em-report-bad: expecting a failure"
	@rm -rf $(IR_EM_BAD) && mkdir -p $(IR_EM_BAD)/run
	@for item in $(abspath $(SIGNOFF_RUN))/*; do [ "$${item##*/}" = ir ] || ln -s $$item $(IR_EM_BAD)/run/; done
	@mkdir $(IR_EM_BAD)/run/ir
	@for item in $(abspath $(SIGNOFF_RUN))/ir/*; do \
	    [ "$${item##*/}" = VDD.current.csv ] || ln -s $$item $(IR_EM_BAD)/run/ir/; \
	done
	@sed -f tests/cases/ir_em_no_current.sed $(SIGNOFF_RUN)/ir/VDD.current.csv > $(IR_EM_BAD)/run/ir/VDD.current.csv
	@if openroad -no_splash -python -exit scripts/ir_em_report.py --config $(SIGNOFF_CONFIG) --run $(IR_EM_BAD)/run --em $(CHECKS)/em.txt \
	    --layout $(FLOW_BUILD)/final.odb --output $(IR_EM_BAD)/ir_em_report.rst > $(IR_EM_BAD)/run.log 2>&1; then \
	    echo "ir-em-report-bad: FAIL, the report was written without the current column"; exit 1; \
	elif grep -q "^ir_em_report: FAIL .*VDD.current.csv:1: header is not" $(IR_EM_BAD)/run.log && \
	    [ ! -e $(IR_EM_BAD)/ir_em_report.rst ]; then \
	    grep "^ir_em_report: FAIL" $(IR_EM_BAD)/run.log; \
	    echo "ir-em-report-bad: PASS, the missing column stopped the report"; \
	else \
	    tail -5 $(IR_EM_BAD)/run.log; \
	    echo "ir-em-report-bad: FAIL, the report stopped for another reason"; exit 1; \
	fi

# The bench's bist run on the final netlist, judged macro by macro
BIST_BUILD := $(CURDIR)/build/bist_final

bist-final: $(FLOW_BUILD)/final.v
	BIST_BUILD=$(BIST_BUILD) bash scripts/bist_final.sh $(abspath $(FLOW_BUILD))/final.v

# With one read data bit of PARAM2 stuck, that macro alone must fail
bist-final-bad: $(FLOW_BUILD)/final.v
	@echo "bist-final-bad: expecting PARAM2 to fail"
	@if BIST_BUILD=$(BIST_BUILD) bash scripts/bist_final.sh $(abspath $(FLOW_BUILD))/final.v +bist_case \
	    > $(BIST_BUILD)_bad.log 2>&1; then \
	    echo "bist-final-bad: FAIL, the stuck bit passed"; exit 1; \
	elif grep -q -E "^bist_final: u_param2 .* FAIL, read data differs" $(BIST_BUILD)_bad.log && \
	    [ "$$(grep -c -E '^bist_final: u_[a-z_0-9]+ .* PASS$$' $(BIST_BUILD)_bad.log)" = 9 ]; then \
	    grep -E "^bist_final: u_param2 |^bist_final: bench " $(BIST_BUILD)_bad.log; \
	    echo "bist-final-bad: PASS, PARAM2 failed and the other nine macros passed"; \
	else \
	    tail -15 $(BIST_BUILD)_bad.log; \
	    echo "bist-final-bad: FAIL, the run did not single out PARAM2"; exit 1; \
	fi

# Memory BIST with one macro's BIST write enable held active through the march (u_rate1, then u_cal_tail), on the RTL bench and the final netlist
# BIST must flag that macro and no other.
.PHONY: bist-escape
bist-escape: $(FLOW_BUILD)/final.odb
	BIST_ESCAPE_BUILD=$(CURDIR)/build/bist_escape bash scripts/bist_write_on_read.sh eco . $(FLOW_BUILD)/final.v

# Port timing of the final layout without the board driver, one session a corner, that check-views holds the models to
VIEW_TIMING := $(FLOW_BUILD)/views_timing
VIEW_TIMING_FILES := $(VIEW_TIMING)/abr_chip_slow.tsv $(VIEW_TIMING)/abr_chip_typ.tsv $(VIEW_TIMING)/abr_chip_fast.tsv

$(VIEW_TIMING_FILES) &: $(FLOW_BUILD)/final.odb scripts/views_timing.tcl $(SETTINGS) $(SDC_FILES)
	@mkdir -p $(VIEW_TIMING)
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner openroad -no_init -exit scripts/views_timing.tcl > $(VIEW_TIMING)/$$corner.log 2>&1 \
	        || { tail -20 $(VIEW_TIMING)/$$corner.log; exit 1; }; \
	    grep -h "^views_timing:" $(VIEW_TIMING)/$$corner.log; \
	done

check-views: $(VIEW_TIMING_FILES)
	$(PYTHON_EXE) scripts/check_views.py --views $(VIEW_DIR) --timing $(VIEW_TIMING)

# The check must reject the slow timing model read as the fast one, and a slow model that gives rx_clav's pin ten
# times the tri-state pad's own capacitance (which an STA adds to the board load), each where it differs
check-views-bad: $(VIEW_TIMING_FILES)
	@mkdir -p $(CHECKS)
	bash scripts/check_views_bad.sh $(VIEW_DIR) $(VIEW_TIMING) $(FLOW_BUILD)/views_cases $(CHECKS)

# Scan shift simulation through every chain, on the final netlist unless SCAN_INPUT names another netlist or database
SCAN_INPUT ?= $(FLOW_BUILD)/final.v

scan-shift: $(SCAN_INPUT)
	bash scripts/scan_shift.sh $(SCAN_INPUT)

# The simulation must fail on chains 1 and 4, and only there, when their scan inputs are swapped
scan-shift-bad: $(SCAN_INPUT)
	@echo "scan-shift-bad: expecting a failure"
	@mkdir -p build/scan_shift_bad
	@if SCAN_CASE=tests/cases/scan_swap.tcl SCAN_BUILD=build/scan_shift_bad bash scripts/scan_shift.sh $(SCAN_INPUT) \
	    > build/scan_shift_bad/run.log 2>&1; then \
	    echo "scan-shift-bad: FAIL, the bad netlist passed"; exit 1; \
	elif [ "$$(grep -c -E '^scan_shift_tb: chain [14] FAIL' build/scan_shift_bad/run.log)" = 2 ] && \
	    [ "$$(grep -c -E '^scan_shift_tb: chain [0235] PASS' build/scan_shift_bad/run.log)" = 4 ]; then \
	    grep -E '^scan_swap: |^scan_shift_tb: chain [14] FAIL' build/scan_shift_bad/run.log; \
	    echo "scan-shift-bad: PASS, the simulation rejected chains 1 and 4 and passed the others"; \
	else \
	    tail -5 build/scan_shift_bad/run.log; \
	    echo "scan-shift-bad: FAIL, the run stopped for another reason"; exit 1; \
	fi

# Project checks on sign-off's results and the final layout
CHECKS ?= build/checks
SIGNOFF_RUN ?= build/signoff/abr_chip
PYTHON_EXE ?= python3

# Supply wires and vias at 1.25 times the workload, against 60% of the LEF limit
check-em:
	@mkdir -p $(CHECKS)
	openroad -no_splash -python -exit scripts/check_em.py --config $(SIGNOFF_CONFIG) --ir $(SIGNOFF_RUN)/ir --report $(CHECKS)/em.txt

# TopMetal2 spacing beside wide lines (TM2.bR) on the final GDS
check-tm2: $(FLOW_BUILD)/final.gds
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FLOW_BUILD)/final.gds --report $(CHECKS)/tm2.txt \
	    --markers $(CHECKS)/tm2.lyrdb

# Both checks must reject their bad cases
check-em-bad:
	bash scripts/check_em_tm2_cases.sh em $(CHECKS)/cases

check-tm2-bad:
	bash scripts/check_em_tm2_cases.sh tm2 $(CHECKS)/cases

# Clock nets from the pad to the last level above the leaves at twice the minimum width
check-clock-width: $(FLOW_BUILD)/final.odb
	openroad -no_init -exit scripts/check_clock_width.tcl

# The width check must count the pad net of core_clk, redrawn at default width, as more narrow segments
# The clock-width stage's judgement: a marker that the unchanged layout lacks fails the stage
.PHONY: widen-bad
widen-bad:
	@echo "widen-bad: expecting one added marker"
	@same=$$(python3 flow/widen.py count tests/cases/widen_base_markers.rpt tests/cases/widen_base_markers.rpt); \
	added=$$(python3 flow/widen.py count tests/cases/widen_added_marker.rpt tests/cases/widen_base_markers.rpt); \
	if [ "$$same" = 0 ] && [ "$$added" = 1 ]; then \
	    echo "widen-bad: PASS, the added marker was counted ($$added) and the unchanged report gave $$same"; \
	else \
	    echo "widen-bad: FAIL, counted $$added added and $$same unchanged"; exit 1; \
	fi

check-clock-width-bad: $(FLOW_BUILD)/final.odb
	@echo "check-clock-width-bad: expecting more narrow segments on core_clk"
	@openroad -no_init -exit scripts/check_clock_width.tcl > $(FLOW_BUILD)/check_clock_width_base.log 2>&1 || true
	@if CHECK_CASE=tests/cases/clock_narrow_trunk.tcl openroad -no_init -exit scripts/check_clock_width.tcl \
	    > $(FLOW_BUILD)/check_clock_width_bad.log 2>&1; then \
	    echo "check-clock-width-bad: FAIL, the narrow trunk passed"; exit 1; \
	fi
	@base=$$(awk '$$2 == "core_clk" && $$8 ~ /^[0-9]+$$/ {print $$8}' $(FLOW_BUILD)/check_clock_width_base.log); \
	bad=$$(awk '$$2 == "core_clk" && $$8 ~ /^[0-9]+$$/ {print $$8}' $(FLOW_BUILD)/check_clock_width_bad.log); \
	if [ -n "$$base" ] && [ -n "$$bad" ] && [ "$$bad" -gt "$$base" ]; then \
	    echo "check-clock-width-bad: PASS, narrow segments on core_clk went from $$base to $$bad"; \
	else \
	    tail -5 $(FLOW_BUILD)/check_clock_width_bad.log; \
	    echo "check-clock-width-bad: FAIL, the check did not count the narrowed net"; exit 1; \
	fi

# Insertion delay from each clock pad at the slow corner, in every mode
check-insertion: $(FLOW_BUILD)/final.odb
	openroad -no_init -exit scripts/check_insertion.tcl

# The insertion check must see 2 ns more on core_clk in every mode and fail it as over the limit
check-insertion-bad: $(FLOW_BUILD)/final.odb
	@echo "check-insertion-bad: expecting core_clk over the limit in every mode"
	@openroad -no_init -exit scripts/check_insertion.tcl > $(FLOW_BUILD)/check_insertion_base.log 2>&1 || true
	@if CHECK_CASE=tests/cases/clock_slow_trunk.tcl openroad -no_init -exit scripts/check_insertion.tcl \
	    > $(FLOW_BUILD)/check_insertion_bad.log 2>&1; then \
	    echo "check-insertion-bad: FAIL, the slow trunk passed"; exit 1; \
	fi
	@base=$$(awk '$$2 == "func" && $$3 == "core_clk" {print $$7}' $(FLOW_BUILD)/check_insertion_base.log); \
	bad=$$(awk '$$2 == "func" && $$3 == "core_clk" {print $$7}' $(FLOW_BUILD)/check_insertion_bad.log); \
	over=$$(grep -cE "^check_insertion: (func|shift|bist) +core_clk .* over" $(FLOW_BUILD)/check_insertion_bad.log || true); \
	if [ "$$over" -eq 3 ] && awk -v base="$$base" -v bad="$$bad" 'BEGIN {exit !(base != "" && bad - base >= 2.0)}'; then \
	    grep -E "^check_insertion: (func|shift|bist) +core_clk " $(FLOW_BUILD)/check_insertion_bad.log; \
	    echo "check-insertion-bad: PASS, core_clk went from $$base to $$bad ns in func and is over the limit in every mode"; \
	else \
	    tail -5 $(FLOW_BUILD)/check_insertion_bad.log; \
	    echo "check-insertion-bad: FAIL, the slow trunk was not seen in every mode"; exit 1; \
	fi

# Signal wires on Metal1 to Metal5, where sign-off's top_layer also counts the ports on their bond pads
check-signal-layers: $(FLOW_BUILD)/final.odb
	openroad -no_init -exit scripts/check_signal_layers.tcl

# Spare cells on the final database: fixed, tied within their cluster, outputs open
check-spares: $(FLOW_BUILD)/final.odb
	openroad -no_init -exit scripts/check_spares.tcl

# The check must fail on a spare whose output drives a net, on a spare flop clocked off the core_clk tree, and after an ECO on a used spare that is not wired as listed
check-spares-bad: $(FLOW_BUILD)/final.odb
	@echo "check-spares-bad: expecting each case to fail"
	@if CHECK_CASE=tests/cases/spare_output_used.tcl openroad -no_init -exit scripts/check_spares.tcl \
	    > $(FLOW_BUILD)/check_spares_bad.log 2>&1; then \
	    echo "check-spares-bad: FAIL, the used spare passed"; exit 1; \
	elif grep -q "FAIL 1 faults, first: spare_00_nand2_1_0/Y drives spare_case_net" $(FLOW_BUILD)/check_spares_bad.log; then \
	    echo "check-spares-bad: PASS, the used spare was rejected"; \
	else \
	    tail -5 $(FLOW_BUILD)/check_spares_bad.log; \
	    echo "check-spares-bad: FAIL, the check failed for another reason"; exit 1; \
	fi
	@if CHECK_CASE=tests/cases/spare_clock_off_tree.tcl openroad -no_init -exit scripts/check_spares.tcl \
	    > $(FLOW_BUILD)/check_spares_clock_bad.log 2>&1; then \
	    echo "check-spares-bad: FAIL, the flop clocked off the tree passed"; exit 1; \
	elif grep -q "^check_spares: spare_00_sdfrbpq_1_0/CLK is on spare_case_clock, not on the core_clk tree" $(FLOW_BUILD)/check_spares_clock_bad.log && \
	    grep -q "FAIL 2 faults" $(FLOW_BUILD)/check_spares_clock_bad.log; then \
	    echo "check-spares-bad: PASS, the flop clocked off the tree was rejected"; \
	else \
	    tail -5 $(FLOW_BUILD)/check_spares_clock_bad.log; \
	    echo "check-spares-bad: FAIL, the check failed for another reason"; exit 1; \
	fi
	@if [ -f $(REPORTS)/eco_patch.txt ]; then \
	    if CHECK_CASE=tests/cases/spare_used_miswired.tcl openroad -no_init -exit scripts/check_spares.tcl \
	        > $(FLOW_BUILD)/check_spares_used_bad.log 2>&1; then \
	        echo "check-spares-bad: FAIL, the miswired used spare passed"; exit 1; \
	    elif grep -q "^check_spares: FAIL 1 faults, first: spare_[0-9]*_[a-z0-9_]*/[A-Z0-9]* is on spare_[0-9]*_tielo" $(FLOW_BUILD)/check_spares_used_bad.log; then \
	        grep "^spare_used_miswired:" $(FLOW_BUILD)/check_spares_used_bad.log; \
	        echo "check-spares-bad: PASS, the miswired used spare was rejected"; \
	    else \
	        tail -5 $(FLOW_BUILD)/check_spares_used_bad.log; \
	        echo "check-spares-bad: FAIL, the check failed for another reason"; exit 1; \
	    fi; \
	else \
	    echo "check-spares-bad: the used-spare case needs a metal-only ECO's $(REPORTS)/eco_patch.txt, which this build has not, so it was not run"; \
	fi

# The check must fail on a TopMetal1 wire drawn on a clock net
check-signal-layers-bad: $(FLOW_BUILD)/final.odb
	@echo "check-signal-layers-bad: expecting a failure"
	@if CHECK_CASE=tests/cases/signal_on_topmetal.tcl openroad -no_init -exit scripts/check_signal_layers.tcl \
	    > $(FLOW_BUILD)/check_signal_layers_bad.log 2>&1; then \
	    echo "check-signal-layers-bad: FAIL, the wire above Metal5 passed"; exit 1; \
	elif grep -q "FAIL 1 signal nets have wires above Metal5, first core_clk_core" $(FLOW_BUILD)/check_signal_layers_bad.log; then \
	    echo "check-signal-layers-bad: PASS, the wire above Metal5 was rejected"; \
	else \
	    tail -5 $(FLOW_BUILD)/check_signal_layers_bad.log; \
	    echo "check-signal-layers-bad: FAIL, the check stopped for another reason"; exit 1; \
	fi

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_BUILD)/place.odb
	openroad -no_init -exit scripts/check_floorplan.tcl

# The check must reject a turned macro, a cut scan chain, a short monitor keep-out and a synchronizer flop ahead of a lockup latch
FLOORPLAN_BAD_CASES := turned_macro:FAIL.turned.macros cut_chain:FAIL.chain.3 monitor_short:FAIL.monitor.is.426.0 sync_before_lockup:FAIL.chain.*ahead.of.lockup

check-floorplan-bad: $(FLOW_BUILD)/place.odb
	@for entry in $(FLOORPLAN_BAD_CASES); do \
	    case_name=$${entry%%:*}; expected=$${entry#*:}; \
	    echo "check-floorplan-bad: $$case_name, expecting a failure"; \
	    if CHECK_CASE=tests/cases/$$case_name.tcl openroad -no_init -exit scripts/check_floorplan.tcl \
	        > $(FLOW_BUILD)/check_floorplan_$$case_name.log 2>&1; then \
	        echo "check-floorplan-bad: FAIL, $$case_name passed"; exit 1; \
	    elif grep -q "$$expected" $(FLOW_BUILD)/check_floorplan_$$case_name.log; then \
	        grep "$$expected" $(FLOW_BUILD)/check_floorplan_$$case_name.log | head -3; \
	        echo "check-floorplan-bad: PASS, $$case_name was rejected"; \
	    else \
	        tail -5 $(FLOW_BUILD)/check_floorplan_$$case_name.log; \
	        echo "check-floorplan-bad: FAIL, $$case_name stopped for another reason"; exit 1; \
	    fi; \
	done

# SPI inputs timed from the falling edge of spi_sck, in the functional and BIST modes
.PHONY: check-spi-budget check-spi-budget-bad
check-spi-budget: $(FLOW_BUILD)/place.odb
	for mode in func bist; do \
	    CHECK_MODE=$$mode openroad -no_init -exit scripts/check_spi_budget.tcl 2>&1 | grep "^check_spi_budget:"; \
	done

# The check must fail on constraints that launch the SPI inputs on the rising edge
SPI_BAD := build/spi_budget_bad
check-spi-budget-bad: $(FLOW_BUILD)/place.odb
	@echo "check-spi-budget-bad: expecting both inputs to fail"
	@rm -rf $(SPI_BAD) && mkdir -p $(SPI_BAD)
	@sed -f tests/cases/spi_rise_edge.sed sdc/abr_chip.sdc > $(SPI_BAD)/abr_chip.sdc
	@cmp -s sdc/abr_chip.sdc $(SPI_BAD)/abr_chip.sdc && { echo "check-spi-budget-bad: FAIL, the case changed nothing"; exit 1; } || true
	@if SPI_SDC_DIR=$(SPI_BAD) openroad -no_init -exit scripts/check_spi_budget.tcl > $(SPI_BAD)/run.log 2>&1; then \
	    echo "check-spi-budget-bad: FAIL, the rising-edge constraints passed"; exit 1; \
	elif [ $$(grep -c "^check_spi_budget: FAIL spi_[a-z_]*: launched by the rise edge at 0.000 ns" $(SPI_BAD)/run.log) = 2 ]; then \
	    grep "^check_spi_budget: FAIL" $(SPI_BAD)/run.log; \
	    echo "check-spi-budget-bad: PASS, the rising-edge constraints were rejected"; \
	else \
	    tail -5 $(SPI_BAD)/run.log; \
	    echo "check-spi-budget-bad: FAIL, the check failed for another reason"; exit 1; \
	fi

bench:
	bash scripts/bench.sh

# Four-state simulation after reset, and its broken copies of the RTL
xcheck:
	bash scripts/xcheck.sh

xcheck-bad:
	bash scripts/xcheck.sh --bad

# The bench must fail when the transmit port leaves its reset at wrong idle levels
bench-bad:
	@echo "bench-bad: expecting a failure"
	@rm -rf build/bench_bad && mkdir -p build/bench_bad
	@cp -r rtl tb model scripts design.json build/bench_bad/
	@sed -i -f tests/cases/bench_tx_idle_reset.sed build/bench_bad/rtl/utopia_tx.sv
	@cmp -s rtl/utopia_tx.sv build/bench_bad/rtl/utopia_tx.sv && { echo "bench-bad: FAIL, the case changed nothing"; exit 1; } || true
	@if bash build/bench_bad/scripts/bench.sh +test=resets > build/bench_bad/run.log 2>&1; then \
	    echo "bench-bad: FAIL, the bench passed on wrong idle levels"; exit 1; \
	elif grep -q -E '^ERROR.*(tx_data|tx_addr) is ' build/bench_bad/run.log; then \
	    grep -m 2 '^ERROR' build/bench_bad/run.log; \
	    echo "bench-bad: PASS, the bench rejected the wrong idle levels"; \
	else \
	    tail -5 build/bench_bad/run.log; echo "bench-bad: FAIL, the run stopped for another reason"; exit 1; \
	fi

# The bench must fail on each hand-made mutant in tests/cases, in the named run and with the named error
BENCH_MUTANT_CASES := bench_monitor_time:registers:MONITOR.valid.is.1 \
    bench_fill_lost:queues:parameter.word.[0-9]+.after.the.fill \
    bench_nrm256_mask:cells:parameter.word.255.after.the.fill.with.Nrm.code.7 \
    bench_nrm32_mask:cells:parameter.word.255.after.the.fill.with.Nrm.code.4 \
    bench_nrm64_mask:cells:parameter.word.255.after.the.fill.with.Nrm.code.5

bench-mutants:
	@for entry in $(BENCH_MUTANT_CASES); do \
	    case_name=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; expected=$${rest#*:}; \
	    copy=build/bench_mutants/$$case_name; \
	    echo "bench-mutants: $$case_name, expecting the $$run run to fail"; \
	    rm -rf $$copy && mkdir -p $$copy; \
	    cp -r rtl tb model scripts design.json $$copy/; \
	    for file in $$copy/rtl/*.sv; do sed -i -f tests/cases/$$case_name.sed $$file; done; \
	    if diff -r -q rtl $$copy/rtl > /dev/null; then echo "bench-mutants: FAIL, $$case_name changed nothing"; exit 1; fi; \
	    if bash $$copy/scripts/bench.sh +test=$$run > $$copy/run.log 2>&1; then \
	        echo "bench-mutants: FAIL, the bench passed $$case_name"; exit 1; \
	    elif grep -q -E "^ERROR.*$$expected" $$copy/run.log; then \
	        grep -m 2 '^ERROR' $$copy/run.log; \
	        echo "bench-mutants: PASS, the $$run run rejected $$case_name"; \
	    else \
	        tail -5 $$copy/run.log; echo "bench-mutants: FAIL, $$case_name stopped for another reason"; exit 1; \
	    fi; \
	done

# The bench must fail on the synthesized netlist when the reset of the tx_enb_n flop is tied off
gatesim-bad: $(FLOW_BUILD)/synth.v
	@echo "gatesim-bad: expecting a failure"
	@rm -rf build/gatesim_bad && mkdir -p build/gatesim_bad
	@sed -f tests/cases/gatesim_tx_enb_reset.sed $(FLOW_BUILD)/synth.v > build/gatesim_bad/synth.v
	@cmp -s $(FLOW_BUILD)/synth.v build/gatesim_bad/synth.v && { echo "gatesim-bad: FAIL, the case changed nothing"; exit 1; } || true
	@if BENCH_NETLIST=$(CURDIR)/build/gatesim_bad/synth.v BENCH_BUILD=$(CURDIR)/build/gatesim_bad/bench \
	    bash scripts/bench.sh "+test=resets +stop_at_error" > build/gatesim_bad/run.log 2>&1; then \
	    echo "gatesim-bad: FAIL, the bench passed a netlist whose tx_enb_n ignores the port reset"; exit 1; \
	elif grep -q -E '^ERROR.*tx_enb_n is not high' build/gatesim_bad/run.log; then \
	    grep -m 2 '^ERROR' build/gatesim_bad/run.log; \
	    echo "gatesim-bad: PASS, the bench rejected the netlist"; \
	else \
	    tail -5 build/gatesim_bad/run.log; echo "gatesim-bad: FAIL, the run stopped for another reason"; exit 1; \
	fi

xcheck-final: $(FLOW_BUILD)/final.odb
	bash scripts/xcheck.sh --netlist $(abspath $(FLOW_BUILD))/final.v

lint:
	bash scripts/lint.sh

unit:
	bash scripts/unit.sh

# The unit bench must fail when the BIST write enable of the 512x32 macros is inverted
unit-bad:
	@echo "unit-bad: expecting a failure"
	@rm -rf build/unit_bad && mkdir -p build/unit_bad
	@cp -r rtl tb scripts build/unit_bad/
	@sed -i -f tests/cases/unit_bist_write_enable.sed build/unit_bad/rtl/sram_512x32.sv
	@cmp -s rtl/sram_512x32.sv build/unit_bad/rtl/sram_512x32.sv && { echo "unit-bad: FAIL, the case changed nothing"; exit 1; } || true
	@if bash build/unit_bad/scripts/unit.sh bist > build/unit_bad/run.log 2>&1; then \
	    echo "unit-bad: FAIL, the unit bench passed an inverted BIST write enable"; exit 1; \
	elif grep -q -E '^ERROR.*u_cal_(head|tail).*BIST access with A_BIST_WEN' build/unit_bad/run.log; then \
	    grep -m 2 '^ERROR' build/unit_bad/run.log; \
	    echo "unit-bad: PASS, the unit bench rejected the inverted BIST write enable"; \
	else \
	    tail -5 build/unit_bad/run.log; echo "unit-bad: FAIL, the run stopped for another reason"; exit 1; \
	fi

# Each reset dropped inside the setup and hold window of a reader in another domain, with the readers' captures split
split-reset:
	bash scripts/split_reset.sh

# The split runs must fail on release 1.2's RTL, whose FIFO clear and SPI link reset act at once in both domains
SPLIT_BAD_COMMIT := 03fcef6

split-reset-bad:
	@echo "split-reset-bad: expecting a failure in every place on the RTL of $(SPLIT_BAD_COMMIT)"
	@rm -rf build/split_bad && mkdir -p build/split_bad/src
	@git archive $(SPLIT_BAD_COMMIT) rtl design.json | tar -x -C build/split_bad/src
	SPLIT_BUILD=$(CURDIR)/build/split_bad/build bash scripts/split_reset.sh --rtl build/split_bad/src --expect-failure

clean-flow:
	rm -rf $(FLOW_BUILD)

# Sign-off groups that CI runs
SIGNOFF_OUT := build/signoff_runs
CI_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j 8 --out $(SIGNOFF_OUT)/function

signoff-early: $(FLOW_BUILD)/place.odb
	signoff run signoff/abr_chip.toml --early $(FLOW_BUILD)/place.odb -j 8 --out $(SIGNOFF_OUT)/early

# Full sign-off: the command on the final layout, then the project's own checks
# Every check runs even after a failure, so that one pass lists every miss.
OWN_CHECKS := check-floorplan check-spi-budget check-spi-budget-bad scan-shift scan-shift-bad xcheck xcheck-final bench-mutants unit-bad gatesim-bad check-em check-tm2 check-clock-width check-clock-width-bad check-insertion check-insertion-bad check-signal-layers check-signal-layers-bad check-spares check-spares-bad bist-final bist-final-bad check-views check-views-bad ir-em-report ir-em-report-bad bist-escape gds-repeat split-reset split-reset-bad


# Own checks that read only the layout and the netlists run beside the sign-off command; the rest read its results afterwards
OWN_CHECKS_RUN := $(filter check-em ir-em-report ir-em-report-bad,$(OWN_CHECKS))
OWN_CHECKS_LAYOUT := $(filter-out $(OWN_CHECKS_RUN),$(OWN_CHECKS))

define run_own_checks
	for check in $(1); do \
	    if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; then \
	        echo "signoff: $$check passed"; \
	    else \
	        echo "signoff: $$check FAILED, see $(CHECKS)/$$check.log"; status=1; \
	    fi; \
	done
endef

# make signoff builds the layout from the sources in build/flow and signs it off
signoff: signoff-layout

signoff-layout: $(FLOW_BUILD)/final.gds views
	@mkdir -p $(CHECKS)
	@start=$$(date +%s); status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_RUN) > $(CHECKS)/signoff.log 2>&1 & run=$$!; \
	$(call run_own_checks,$(OWN_CHECKS_LAYOUT)); \
	wait $$run || status=1; \
	tail -1 $(CHECKS)/signoff.log; \
	$(call run_own_checks,$(OWN_CHECKS_RUN)); \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes from the sign-off command's start"; \
	exit $$status

# The test command of the README
ci: lint unit unit-bad bench-bad xcheck xcheck-bad split-reset check-em-bad check-tm2-bad widen-bad signoff-function place check-floorplan check-floorplan-bad check-spi-budget check-spi-budget-bad signoff-early
	@echo "ci: all checks passed"

.PHONY: signoff-layout bench-bad bench-mutants unit-bad split-reset split-reset-bad check-signal-layers check-signal-layers-bad check-spares check-spares-bad scan-shift scan-shift-bad check-clock-width check-clock-width-bad check-insertion check-insertion-bad signoff unit signoff-function signoff-early ci xcheck xcheck-bad xcheck-final check-em check-tm2 check-em-bad check-tm2-bad
