# ============================================================================
# signoff.mk : whole sign-off run, project checks and hand-off views
# ============================================================================

# The design is signed off after the ECO stage, as the flow variant eco.
VARIANT         ?= eco
FINAL_RESULTS   := $(BUILD)/results/sky130hd/acr/$(VARIANT)
FINAL_ODB       ?= $(FINAL_RESULTS)/6_final.odb
SIGNOFF_OUT     ?= $(CURDIR)/build/signoff/acr
SIGNOFF_LOGS    ?= $(CURDIR)/build/signoff-logs
HANDOFF         ?= $(CURDIR)/build/handoff
CELL_LIB_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift

.PHONY: signoff signoff-build signoff-run signoff-sources signoff-sources-check utilization scan-balance \
        utilization-fault scan-balance-fault handoff

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# A sign-off run rebuilds the layout from nothing, since ORFS does not see
# edits to the project's hook scripts. Each stage runs at a fixed thread
# count, so that a rebuild repeats exactly. Detailed routing scales with its
# threads and needs about 8 GB at this size, so it takes every core.
PLACE_THREADS ?= 12
CTS_THREADS   ?= 12
ROUTE_THREADS ?= 15
ECO_THREADS   ?= 15
SIGNOFF_JOBS  ?= 12

signoff-build:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory views
	$(ORFS) NUM_CORES=$(PLACE_THREADS) place
	$(ORFS) NUM_CORES=$(CTS_THREADS) cts
	$(MAKE) --no-print-directory route NUM_CORES=$(ROUTE_THREADS)
	$(MAKE) --no-print-directory eco NUM_CORES=$(ECO_THREADS)

# Every step runs, whatever the steps before it gave, and only a clean sweep
# passes. A failing step with a row in signoff/pending is marked as such.
SIGNOFF_STEPS = signoff-run scan-shift xprop power-cone clock-report hold-cells utilization scan-balance

# The clock and hold-cell reports read the final database with the sign-off
# run's parasitics.
ROUTED_REPORTS = REPORT_ODB=$(FINAL_ODB) \
                 REPORT_SPEF="slow $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef fast $(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef typical $(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef"

signoff: signoff-build
	mkdir -p $(SIGNOFF_LOGS)
	@summary=""; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step $(ROUTED_REPORTS) > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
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
signoff-run: signoff-sources-check
	mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/acr.toml -D variant=$(VARIANT) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).txt 2>&1; \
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

$(BUILD) $(HANDOFF):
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

# The views are written from the database and parasitics of the last sign-off
# run, which flattened the layout, so names match its SPEF.
define HANDOFF_SESSION_TCL
foreach lib $$::env(HANDOFF_LIBS) {
    read_liberty $$lib
}
read_db $(SIGNOFF_OUT)/layout/final.odb
set spef $(SIGNOFF_OUT)/parasitics/$$::env(HANDOFF_CORNER).spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $$spef] 1]
read_spef $$spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $$::env(HANDOFF_SDC)

if {$$::env(HANDOFF_KIND) eq "sdc"} {
    write_sdc -no_timestamp $$::env(HANDOFF_FILE)
} else {
    # The source latency would otherwise go into every arc of the model.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name acr_$$::env(HANDOFF_CORNER) -cell_name acr $$::env(HANDOFF_FILE)
}
endef

# South-edge pin order, west to east, with each pin's centre and layer
define HANDOFF_PINS_TCL
read_db $$::env(PINS_ODB)
set block [ord::get_db_block]
set south [[$$block getDieArea] yMin]
set pins {}
foreach bterm [$$block getBTerms] {
    foreach bpin [$$bterm getBPins] {
        foreach box [$$bpin getBoxes] {
            if {[$$box yMin] == $$south} {
                lappend pins [list [expr {([$$box xMin] + [$$box xMax]) / 2}] [$$bterm getName] [[$$box getTechLayer] getName]]
            }
        }
    }
}
if {[llength $$pins] == 0} {
    error "no pin on the south edge of $$::env(PINS_ODB)"
}
set table [open $$::env(PINS_FILE) w]
puts $$table "# acr south-edge pins, west to east: name, x of the pin centre (um), layer"
foreach pin [lsort -integer -index 0 $$pins] {
    lassign $$pin x name layer
    puts $$table [format "%-24s %10.3f  %s" $$name [ord::dbu_to_microns $$x] $$layer]
}
close $$table
puts "[llength $$pins] south-edge pins written to $$::env(PINS_FILE)"
endef

# The flow's copies of the SRAM views, as the layout was timed with them
SRAM_LIBS = $(foreach m,$(SRAMS),$(BUILD)/views/$(m)_TT_1p8V_25C.lib)

handoff: views | $(BUILD) $(HANDOFF)
	@test -f $(SIGNOFF_OUT)/layout/final.odb || { echo "handoff: no sign-off run in $(SIGNOFF_OUT); run make signoff-run first"; exit 1; }
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/acr.gds
	cp $(SIGNOFF_OUT)/layout/final.v $(HANDOFF)/acr.v
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/acr_$$corner.spef || exit 1; \
	done
	$(file >$(BUILD)/handoff_pins.tcl,$(HANDOFF_PINS_TCL))
	PINS_ODB=$(SIGNOFF_OUT)/layout/final.odb PINS_FILE=$(HANDOFF)/acr_pins.txt $(OPENROAD) $(BUILD)/handoff_pins.tcl
	echo "read_db $(SIGNOFF_OUT)/layout/final.odb; write_abstract_lef -bloat_occupied_layers $(HANDOFF)/acr.lef" > $(BUILD)/handoff_abstract.tcl
	$(OPENROAD) $(BUILD)/handoff_abstract.tcl
	$(file >$(BUILD)/handoff_session.tcl,$(HANDOFF_SESSION_TCL))
	for mode in $(HANDOFF_MODES); do \
	    HANDOFF_KIND=sdc HANDOFF_CORNER=tt_025C_1v80 HANDOFF_SDC=constraints/acr_$$mode.sdc HANDOFF_FILE=$(HANDOFF)/acr_$$mode.sdc \
	    HANDOFF_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)" \
	        $(OPENROAD) $(BUILD)/handoff_session.tcl || exit 1; \
	done
	sed '/set_driving_cell/d' constraints/acr_func.sdc > $(BUILD)/handoff_model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_KIND=lib HANDOFF_CORNER=$$corner HANDOFF_SDC=$(BUILD)/handoff_model.sdc HANDOFF_FILE=$(HANDOFF)/acr_$$corner.lib \
	    HANDOFF_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	        $(OPENROAD) $(BUILD)/handoff_session.tcl || exit 1; \
	done
	ls -l $(HANDOFF)
