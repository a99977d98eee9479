# ============================================================================
# signoff.mk : whole sign-off run, project checks and hand-off views
# ============================================================================

# The design is signed off on the routed database, the flow variant base.
VARIANT         ?= base
FINAL_RESULTS   := $(BUILD)/results/sky130hd/acr/$(VARIANT)
FINAL_ODB       ?= $(FINAL_RESULTS)/6_final.odb
SIGNOFF_OUT     ?= $(CURDIR)/build/signoff/acr
SIGNOFF_LOGS    ?= $(CURDIR)/build/signoff-logs
HANDOFF         ?= $(CURDIR)/build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift

.PHONY: signoff signoff-build signoff-run signoff-sources signoff-sources-check utilization scan-balance \
        utilization-fault scan-balance-fault handoff handoff-check handoff-abstract handoff-liberty handoff-pins \
        handoff-abstract-fault handoff-liberty-fault handoff-pins-fault

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# A sign-off run rebuilds the layout from nothing, since ORFS does not see
# edits to the project's hook scripts. Each stage runs at a fixed thread
# count, so that a rebuild repeats exactly. Detailed routing scales with its
# threads and needs about 8 GB at this size, so it takes every core.
PLACE_THREADS  ?= 12
CTS_THREADS    ?= 12
ROUTE_THREADS  ?= 15
FINISH_THREADS ?= 15
SIGNOFF_JOBS   ?= 12

signoff-build:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory views
	$(ORFS) NUM_CORES=$(PLACE_THREADS) place
	$(ORFS) NUM_CORES=$(CTS_THREADS) cts
	$(MAKE) --no-print-directory route NUM_CORES=$(ROUTE_THREADS)

# Every step runs, whatever the steps before it gave, and only a clean sweep
# passes. A failing step with a row in signoff/pending is marked as such.
SIGNOFF_STEPS = signoff-run scan-shift xprop power-cone clock-report hold-cells utilization scan-balance

# The clock and hold-cell reports read the final database with the sign-off
# run's parasitics.
ROUTED_SPEF = slow $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef fast $(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef \
              typical $(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef

# The finishing stage is the first step. Where it fails, the summary fails
# on its row and the checks still run, so that the run gives every verdict.
# The ECO stage (make eco) is not part of the run.
signoff: signoff-build
	mkdir -p $(SIGNOFF_LOGS)
	@summary=""; failed=""; variant=$(VARIANT); \
	echo "=== finish"; \
	if $(MAKE) --no-print-directory finish NUM_CORES=$(FINISH_THREADS) > $(SIGNOFF_LOGS)/finish.log 2>&1; then \
	    result=PASS; \
	else \
	    result=FAIL; \
	    failed=" finish"; \
	fi; \
	line=$$(printf '%-5s %-13s %s' $$result finish "$$(grep -v '^make.*\*\*\* \[' $(SIGNOFF_LOGS)/finish.log | tail -n 1)"); \
	echo "$$line"; \
	summary="$$line\n"; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step VARIANT=$$variant REPORT_ODB=$(BUILD)/results/sky130hd/acr/$$variant/6_final.odb SIGNOFF_FLAGS=--record \
	           REPORT_SPEF="$(ROUTED_SPEF)" > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	        result=PASS; \
	    elif grep -q "^$$step[[:space:]]" signoff/pending; then \
	        result=OPEN; \
	        failed="$$failed $$step"; \
	    else \
	        result=FAIL; \
	        failed="$$failed $$step"; \
	    fi; \
	    line=$$(printf '%-5s %-13s %s' $$result $$step "$$(grep -v '^make.*\*\*\* \[' $(SIGNOFF_LOGS)/$$step.log | tail -n 1)"); \
	    echo "$$line"; \
	    summary="$$summary$$line\n"; \
	done; \
	echo; \
	echo "make signoff summary (logs in $(SIGNOFF_LOGS))"; \
	printf '%b' "$$summary"; \
	if [ -n "$$failed" ]; then \
	    echo "make signoff: FAIL:$$failed"; \
	    exit 1; \
	fi; \
	echo "make signoff: PASS"

# Only SIGNOFF PASS counts here. OPEN also exits 0, but leaves pending rows.
# make signoff adds --record, so that runs/signoff.csv of its checkout holds
# the whole run's figures.
SIGNOFF_FLAGS ?=

signoff-run: signoff-sources-check
	mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/acr.toml -D variant=$(VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).txt 2>&1; \
	    status=$$?; \
	    cat $(SIGNOFF_OUT).txt; \
	    [ $$status -eq 0 ] && tail -n 1 $(SIGNOFF_OUT).txt | grep -q '^SIGNOFF PASS'

# ----------------------------------------------------------------------------
# IR drop feed points
# ----------------------------------------------------------------------------

# The configuration takes feed points only as coordinates, so the table at
# the end of signoff/acr.toml is written from the routed database. A point
# goes on each end of every met5 strap, where the chip grid continues.
define POWER_SOURCES_TCL
read_db $$::env(SOURCES_ODB)
set block [ord::get_db_block]
set die   [$$block getDieArea]
set table [open $$::env(SOURCES_TOML) w]
puts $$table {[power.sources]}
foreach name {VDD VSS} {
    set straps {}
    foreach swire [[$$block findNet $$name] getSWires] {
        foreach box [$$swire getWires] {
            if {[$$box isVia] || [[$$box getTechLayer] getName] ne "met5"} {
                continue
            }
            if {[$$box xMin] != [$$die xMin] || [$$box xMax] != [$$die xMax]} {
                error "a met5 strap of $$name at y [ord::dbu_to_microns [$$box yMin]] does not cross the block"
            }
            lappend straps [list [$$box yMin] [$$box yMax]]
        }
    }
    if {[llength $$straps] == 0} {
        error "$$name has no met5 strap"
    }
    puts $$table "$$name = \["
    foreach strap [lsort -integer -index 0 $$straps] {
        lassign $$strap bottom top
        set half [expr {($$top - $$bottom) / 2}]
        set y    [ord::dbu_to_microns [expr {$$bottom + $$half}]]
        set west [ord::dbu_to_microns [expr {[$$die xMin] + $$half}]]
        set east [ord::dbu_to_microns [expr {[$$die xMax] - $$half}]]
        puts $$table [format {  ["met5", %.3f, %.3f], ["met5", %.3f, %.3f],} $$west $$y $$east $$y]
    }
    puts $$table "\]"
}
close $$table
endef

$(BUILD)/power_sources.toml: FORCE | $(BUILD)
	$(file >$(BUILD)/power_sources.tcl,$(POWER_SOURCES_TCL))
	SOURCES_ODB=$(FINAL_ODB) SOURCES_TOML=$@ $(OPENROAD) $(BUILD)/power_sources.tcl

signoff-sources: $(BUILD)/power_sources.toml
	sed '/^\[power.sources\]/,$$d' signoff/acr.toml > $(BUILD)/acr.toml
	cat $(BUILD)/acr.toml $< > signoff/acr.toml

signoff-sources-check: $(BUILD)/power_sources.toml
	@sed -n '/^\[power.sources\]/,$$p' signoff/acr.toml | diff -q - $< > /dev/null || \
	    { echo "signoff/acr.toml: power.sources does not follow $(FINAL_ODB); run make signoff-sources"; exit 1; }
	@echo "power.sources follows $(FINAL_ODB)"

$(BUILD):
	mkdir -p $@

FORCE:

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

utilization:
	UTILIZATION_ODB=$(FINAL_ODB) $(OPENROAD) scripts/utilization.tcl -log $(BUILD)/logs/utilization.log

# The chains of the final database, or of the chain table that the stitch
# wrote (SCAN_INPUT=.../scan_chains.txt), as CI checks it after placement
SCAN_INPUT ?= $(FINAL_ODB)

scan-balance:
	SCAN_INPUT=$(SCAN_INPUT) $(OPENROAD) scripts/scan_balance.tcl -log $(BUILD)/logs/scan_balance.log

# The utilization check must fail on a database without its SRAMs, and on a
# file that is no database.
utilization-fault:
	mkdir -p $(BUILD)/faults
	UTILIZATION_ODB=$(FINAL_ODB) BROKEN_ODB=$(BUILD)/faults/no_srams.odb $(OPENROAD) tests/faults/no_srams.tcl
	! UTILIZATION_ODB=$(BUILD)/faults/no_srams.odb $(OPENROAD) scripts/utilization.tcl > $(BUILD)/faults/utilization.log 2>&1
	grep -q "FAIL utilization .*macros 0 um2" $(BUILD)/faults/utilization.log
	! UTILIZATION_ODB=tests/faults/unbalanced_chains.txt $(OPENROAD) scripts/utilization.tcl > $(BUILD)/faults/utilization_unread.log 2>&1
	grep -q "FAIL utilization: cannot read" $(BUILD)/faults/utilization_unread.log
	@echo "utilization.tcl fails on the database without SRAMs and on a file that is no database, as it must"

# The chain check must fail on a table with one chain 11% longer, and on a
# stitched database whose chain 3 stops short of scan_out[3].
SCAN_FAULT_ODB ?= $(RESULTS)/3_3_place_gp.odb

scan-balance-fault:
	mkdir -p $(BUILD)/faults
	! SCAN_INPUT=tests/faults/unbalanced_chains.txt $(OPENROAD) scripts/scan_balance.tcl > $(BUILD)/faults/scan_balance.log 2>&1
	grep -q "FAIL scan balance: .*11.1% above the shortest" $(BUILD)/faults/scan_balance.log
	SCAN_ODB=$(SCAN_FAULT_ODB) BROKEN_ODB=$(BUILD)/faults/open_scan_out.odb $(OPENROAD) tests/faults/open_scan_out.tcl
	! SCAN_INPUT=$(BUILD)/faults/open_scan_out.odb $(OPENROAD) scripts/scan_balance.tcl > $(BUILD)/faults/scan_balance_open.log 2>&1
	grep -q "FAIL scan balance: chain 3 reaches 0 scan inputs or ports after" $(BUILD)/faults/scan_balance_open.log
	@echo "scan_balance.tcl fails on the unbalanced chain table and the open chain, as it must"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views come from the database and parasitics of the last sign-off run,
# which flattened the layout, so names match its SPEF. An empty HANDOFF_SPEF
# estimates the parasitics from placement and writes no SPEF, for views of a
# database before routing.
HANDOFF_ODB  ?= $(SIGNOFF_OUT)/layout/final.odb
HANDOFF_GDS  ?= $(FINAL_RESULTS)/6_final.gds
HANDOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics
HANDOFF_RUN   = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_VIEWS=$(BUILD)/views HANDOFF=$(HANDOFF)

# The timing model is written without the SDC's driving cell and output
# load. write_timing_model would count the clock port's driver into every
# arc, and the output load into the clock to output on top of the load of
# its own tables.
$(BUILD)/handoff_model.sdc: constraints/acr_func.sdc | $(BUILD)
	sed '/set_driving_cell/d; /^set_load/d' $< > $@

handoff: views $(BUILD)/handoff_model.sdc
	@test -f $(HANDOFF_ODB) || { echo "handoff: no database $(HANDOFF_ODB); run make signoff-run first"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_GDS) $(HANDOFF)/acr.gds
	$(HANDOFF_RUN) $(OPENROAD) flow/handoff_layout.tcl
	@$(if $(HANDOFF_SPEF),,echo "NOTE handoff: no SPEF given, parasitics estimated from placement and no SPEF written")
	for corner in $(HANDOFF_CORNERS); do \
	    spef=$(if $(HANDOFF_SPEF),$(HANDOFF)/acr_$$corner.spef); \
	    if [ -n "$$spef" ]; then cp $(HANDOFF_SPEF)/$$corner.spef $$spef || exit 1; fi; \
	    for mode in $(HANDOFF_MODES); do \
	        $(HANDOFF_RUN) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$$spef HANDOFF_KIND=sdc HANDOFF_SDC=constraints/acr_$$mode.sdc \
	            HANDOFF_FILE=$(HANDOFF)/acr_$${mode}_$$corner.sdc $(OPENROAD) flow/handoff_timing.tcl || exit 1; \
	    done; \
	    $(HANDOFF_RUN) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$$spef HANDOFF_KIND=lib HANDOFF_SDC=$(BUILD)/handoff_model.sdc \
	        HANDOFF_FILE=$(HANDOFF)/acr_$$corner.lib $(OPENROAD) flow/handoff_timing.tcl || exit 1; \
	done
	ls -l $(HANDOFF)

# ----------------------------------------------------------------------------
# Checks of the hand-off views
# ----------------------------------------------------------------------------

HANDOFF_CHECKS = handoff-abstract handoff-liberty handoff-pins

# Every check runs, whatever the others gave.
handoff-check:
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make handoff-check: FAIL:$$failed"; exit 1; fi; \
	echo "make handoff-check: PASS"

handoff-abstract:
	$(PYTHON) scripts/check_abstract.py $(HANDOFF)/acr.lef $(HANDOFF)/acr.gds

# The func timing model of each corner against the database it came from,
# with the hand-off SPEF of the corner, or estimated parasitics without one
LIBERTY_CORNERS ?= $(HANDOFF_CORNERS)
LIBERTY_MODELS  ?= $(HANDOFF)

handoff-liberty: views
	@mkdir -p $(BUILD)/logs; \
	failed=""; \
	for corner in $(LIBERTY_CORNERS); do \
	    rm -f $(BUILD)/logs/check_liberty_$$corner.log; \
	    LIBERTY_CORNER=$$corner LIBERTY_MODEL=$(LIBERTY_MODELS)/acr_$$corner.lib LIBERTY_ODB=$(HANDOFF_ODB) \
	    LIBERTY_SDC=$(HANDOFF)/acr_func_$$corner.sdc LIBERTY_SPEF=$(if $(HANDOFF_SPEF),$(HANDOFF)/acr_$$corner.spef) \
	    VIEWS=$(BUILD)/views $(OPENROAD) scripts/check_liberty.tcl -log $(BUILD)/logs/check_liberty_$$corner.log \
	        > /dev/null 2>&1 || failed="$$failed $$corner"; \
	    grep -E '^(PASS|FAIL) ' $(BUILD)/logs/check_liberty_$$corner.log || echo "FAIL liberty $$corner: no verdict"; \
	done; \
	[ -z "$$failed" ]

handoff-pins:
	$(PYTHON) scripts/check_pin_order.py $(HANDOFF)/acr_pins.txt

# The abstract check must fail on a LEF with one south pin moved by a pitch.
handoff-abstract-fault:
	mkdir -p $(BUILD)/faults
	awk -v pin='s_axis_smp_tdata[5]' -v shift=3.68 -f tests/faults/moved_pin.awk $(HANDOFF)/acr.lef > $(BUILD)/faults/moved_pin.lef
	! $(PYTHON) scripts/check_abstract.py $(BUILD)/faults/moved_pin.lef $(HANDOFF)/acr.gds > $(BUILD)/faults/check_abstract.log 2>&1
	grep -q "^FAIL abstract: s_axis_smp_tdata\[5\] on met2 .* is in the LEF and not in the GDS" $(BUILD)/faults/check_abstract.log
	grep -q "^FAIL abstract: s_axis_smp_tdata\[5\] on met2 .* is in the GDS and not in the LEF" $(BUILD)/faults/check_abstract.log
	@echo "check_abstract fails on the moved pin, as it must"

# The model check must fail on a slow model whose hold at haddr[3] is 150 ps
# short.
handoff-liberty-fault:
	mkdir -p $(BUILD)/faults
	awk -v pin='haddr[3]' -v type=hold_rising -v shift=-0.15 -f tests/faults/shifted_arc.awk \
	    $(HANDOFF)/acr_ss_100C_1v60.lib > $(BUILD)/faults/acr_ss_100C_1v60.lib
	! $(MAKE) --no-print-directory handoff-liberty LIBERTY_CORNERS=ss_100C_1v60 LIBERTY_MODELS=$(BUILD)/faults \
	    > $(BUILD)/faults/check_liberty.log 2>&1
	grep -q "^FAIL liberty ss_100C_1v60: haddr\[3\] hold_rising hclk rise is" $(BUILD)/faults/check_liberty.log
	@echo "check_liberty fails on the shifted hold arc, as it must"

# The pin order check must fail on a table with two bits of slot 3 swapped.
handoff-pins-fault:
	mkdir -p $(BUILD)/faults
	awk -v first='s_axis_smp_tdata[50]' -v second='s_axis_smp_tdata[51]' -f tests/faults/swapped_pins.awk \
	    $(HANDOFF)/acr_pins.txt > $(BUILD)/faults/swapped_pins.txt
	! $(PYTHON) scripts/check_pin_order.py $(BUILD)/faults/swapped_pins.txt > $(BUILD)/faults/check_pin_order.log 2>&1
	grep -q "^FAIL pin order: position 52 holds s_axis_smp_tdata\[50\]" $(BUILD)/faults/check_pin_order.log
	@echo "check_pin_order fails on the swapped pins, as it must"
