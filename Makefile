# ============================================================================
# Makefile : build targets of the acr block
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
NUM_CORES  ?= 8
PYTHON     ?= python3

BUILD      ?= $(CURDIR)/build/flow
RESULTS    := $(BUILD)/results/sky130hd/acr/base
PLACED     ?= $(RESULTS)/3_place.odb
CHECK_LEGAL ?= 1
SRAM_KIT   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS      := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS      := $(foreach m,$(SRAMS),$(BUILD)/views/$(m).lef $(BUILD)/views/$(m)_TT_1p8V_25C.lib)

export FLOW_HOME PDK_ROOT NUM_CORES

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
           $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan place place-gp cts route finish eco eco-reroute-trial scan-shift xprop scan-shift-fault xprop-fault power-cone power-cone-fault picture mutants report-timing clean test model views placed-odb check-place check-floorplan \
        check-floorplan-fault check-place-fault clock-report hold-cells clock-report-fault hold-cells-fault sync-jitter sync-jitter-fault \
        clock-nets

all: place

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

# The kit's 0.04 ns input limit stops repair at the slow corner, so the flow's
# copy holds the SRAM inputs to 0.5 ns, the view's own default. The LEFs carry
# no antenna gate area, so the flow reads edited copies of them too.
views: $(VIEWS)

$(BUILD)/views/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed 's/max_transition *: *0.04 *;/max_transition : 0.5 ;/' $< > $@

$(BUILD)/views/%.lef: $(SRAM_KIT)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth: views
	$(ORFS) synth

floorplan: views
	$(ORFS) floorplan

place: views
	$(ORFS) place
	$(MAKE) --no-print-directory check-place check-floorplan

# Through global placement only, as CI runs it
place-gp: views
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-place check-floorplan PLACED=$(RESULTS)/3_3_place_gp.odb CHECK_LEGAL=0

cts: views
	$(ORFS) cts
	$(MAKE) --no-print-directory clock-report

# The block's own global routing stage, then the stock detailed routing and
# fill
route: views
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, GDS and routed netlist
finish: views
	$(ORFS) finish

# Timing repair on the routed database with extracted parasitics. The
# repaired database is finished as the flow variant eco, so the database
# before the ECO stays as it was. The stage is not part of make signoff or
# of CI: it last ran whole at commit 05a4646 on route-17 (run eco-15), where
# it lost hold and clock skew against the database it started from
# (runs/repair-2.rst, runs/repair-3.rst).
ECO_RESULTS := $(BUILD)/results/sky130hd/acr/eco
ECO_LOGS    := $(BUILD)/logs/sky130hd/acr/base

# The detailed router of the ECO stage can stop on a pin with no access point
# (DRT-1231) on a net that the repair did not touch. Each try routes again
# with the nets of every pin named so far released (flow/eco_route.tcl).
# The router can also write a path back as a single point, which cuts the
# net at a port pin or inside. flow/eco_pins.tcl draws the lost wires again
# and stops the stage where a net stays cut or is left without wires.
ECO_TRIES   := 1 2 3 4

# Detailed routing of an ECO database in up to four tries: $(1) the globally
# routed database, $(2) the routed one, $(3) the folder that keeps the list
# of released pins, $(4) the stem of the logs' names
define eco_route_tries
rm -f $(3)/release.txt
@for try in $(ECO_TRIES); do \
    if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(4)_$$try \
           ECO_GRT=$(1) ECO_OUT=$(2) ECO_RELEASE=$(3)/release.txt; then \
        echo "eco: routed in try $$try"; \
        exit 0; \
    fi; \
    pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/$(4)_$$try.log); \
    if [ -z "$$pin" ]; then echo "eco: try $$try failed on no DRT-1231 pin"; exit 1; fi; \
    echo "eco: try $$try stopped on DRT-1231 at $$pin"; \
    echo "$$pin" >> $(3)/release.txt; \
done; \
echo "eco: DRT-1231 on every one of $(words $(ECO_TRIES)) tries"; \
exit 1
endef

eco: views
	mkdir -p $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract ECO_ODB=$(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco ECO_ODB=$(RESULTS)/5_route.odb \
	    ECO_GRT=$(ECO_RESULTS)/5_1_grt.odb
	$(call eco_route_tries,$(ECO_RESULTS)/5_1_grt.odb,$(ECO_RESULTS)/6_1_fill.odb,$(ECO_RESULTS),eco_route)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_pins.tcl RUN_LOG_NAME_STEM=eco_pins ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# Trial of the ECO stage's incremental routing on the routed database: the
# nets in TRIAL_NETS lose their wires and are routed again, globally with
# TRIAL_SETTINGS (flow: the stage's settings of flow/eco_grt.tcl; none: as
# the stage ran up to eco-15) and then in detail, and the clock report reads
# the result with its extracted parasitics, whose slow file also stands for
# typical. TRIAL_SETTINGS=keep extracts the routed database as it is. The
# target ends well when the report prints its table, misses or not.
TRIAL_RESULTS := $(BUILD)/results/sky130hd/acr/trial_$(TRIAL_SETTINGS)
TRIAL_SPEF     = slow $(TRIAL_RESULTS)/eco_slow.spef fast $(TRIAL_RESULTS)/eco_fast.spef typical $(TRIAL_RESULTS)/eco_slow.spef

eco-reroute-trial: views
	mkdir -p $(TRIAL_RESULTS)
ifeq ($(TRIAL_SETTINGS),keep)
	cp $(RESULTS)/5_route.odb $(TRIAL_RESULTS)/5_route.odb
else
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute_trial.tcl RUN_LOG_NAME_STEM=trial_grt_$(TRIAL_SETTINGS) \
	    ECO_ODB=$(RESULTS)/5_route.odb ECO_GRT=$(TRIAL_RESULTS)/5_1_grt.odb TRIAL_SETTINGS=$(TRIAL_SETTINGS) \
	    TRIAL_NETS="$(TRIAL_NETS)"
	$(call eco_route_tries,$(TRIAL_RESULTS)/5_1_grt.odb,$(TRIAL_RESULTS)/5_route.odb,$(TRIAL_RESULTS),trial_route_$(TRIAL_SETTINGS))
endif
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=trial_extract_$(TRIAL_SETTINGS) \
	    ECO_ODB=$(TRIAL_RESULTS)/5_route.odb RESULTS_DIR=$(TRIAL_RESULTS)
	CLOCK_ODB=$(TRIAL_RESULTS)/5_route.odb CLOCK_SPEF="$(TRIAL_SPEF)" VIEWS=$(BUILD)/views \
	    $(OPENROAD) scripts/clock_report.tcl -log $(BUILD)/logs/clock_report_trial_$(TRIAL_SETTINGS).log; \
	    grep -q '^clk_core  *slow ' $(BUILD)/logs/clock_report_trial_$(TRIAL_SETTINGS).log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Path of the placed database, for the early sign-off run
placed-odb:
	@echo $(PLACED)

# The flow's own constraints with the layout, then each sign-off mode alone
check-place:
	$(ORFS) run PLACED_ODB=$(PLACED) CHECK_LEGAL=$(CHECK_LEGAL) RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_flow \
	    CHECK_SDC=$(CURDIR)/flow/acr_flow.sdc CHECK_LAYOUT=1
	$(ORFS) run PLACED_ODB=$(PLACED) CHECK_LEGAL=$(CHECK_LEGAL) RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_func \
	    CHECK_SDC=$(CURDIR)/constraints/acr_func.sdc CHECK_LAYOUT=0
	$(ORFS) run PLACED_ODB=$(PLACED) CHECK_LEGAL=$(CHECK_LEGAL) RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift \
	    CHECK_SDC=$(CURDIR)/constraints/acr_shift.sdc CHECK_LAYOUT=0

check-floorplan:
	FLOORPLAN_ODB=$(PLACED) CHECK_LEGAL=$(CHECK_LEGAL) $(OPENROAD) scripts/check_floorplan.tcl -log $(BUILD)/logs/check_floorplan.log

# The floorplan check must fail on a database with a flipped SRAM and a pin
# out of the fabric's order.
check-floorplan-fault:
	mkdir -p $(BUILD)/faults
	FLOORPLAN_ODB=$(PLACED) BROKEN_ODB=$(BUILD)/faults/broken_floorplan.odb \
	    $(OPENROAD) tests/faults/broken_floorplan.tcl
	! FLOORPLAN_ODB=$(BUILD)/faults/broken_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/faults/check_floorplan.log 2>&1
	grep -q "FAIL north row: .*u_sram_odd.* is MX, not R0" $(BUILD)/faults/check_floorplan.log
	grep -q "FAIL pins: south edge order differs" $(BUILD)/faults/check_floorplan.log
	@echo "check_floorplan fails on the broken floorplan, as it must"

# The placement check must fail on constraints that name a missing port.
check-place-fault:
	mkdir -p $(BUILD)/faults
	! $(ORFS) run PLACED_ODB=$(PLACED) CHECK_LEGAL=$(CHECK_LEGAL) RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_fault \
	    CHECK_SDC=$(CURDIR)/tests/faults/unmatched_port.sdc CHECK_LAYOUT=0 > $(BUILD)/faults/check_place.log 2>&1
	grep -q "FAIL SDC: get_ports s_axis_smp_tlast matches nothing" $(BUILD)/faults/check_place.log
	@echo "check_place fails on the unmatched port, as it must"

# ----------------------------------------------------------------------------
# Netlist simulations
# ----------------------------------------------------------------------------

SIM_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_CHAINS ?= $(BUILD)/reports/sky130hd/acr/base/scan_chains.txt
SCANSIM     ?= $(CURDIR)/build/scansim

scan-shift:
	bash scripts/scan_shift.sh $(SIM_NETLIST) $(SCAN_CHAINS) $(SCANSIM)

xprop:
	bash scripts/xprop.sh $(SIM_NETLIST) $(SCANSIM)

# The shift must fail on chain 3 cut behind its scan_in and on a chain file
# that gives chain 5 one flop too many, and pass the other six chains.
scan-shift-fault:
	mkdir -p $(SCANSIM)/fault
	$(PYTHON) tests/faults/broken_netlist.py cut-chain $(SIM_NETLIST) $(SCANSIM)/fault/cut_chain.v --chain 3
	awk -v chain=5 -f tests/faults/wrong_chain_length.awk $(SCAN_CHAINS) > $(SCANSIM)/fault/wrong_length.txt
	! bash scripts/scan_shift.sh $(SCANSIM)/fault/cut_chain.v $(SCANSIM)/fault/wrong_length.txt $(SCANSIM)/fault \
	    > $(SCANSIM)/fault/scan_shift.out 2>&1
	grep -q "^FAIL chain 3 .*the output follows no delay of the input" $(SCANSIM)/fault/scan_shift.out
	grep -q "^FAIL chain 5 .*the output is the input delayed by" $(SCANSIM)/fault/scan_shift.out
	test "$$(grep -c '^PASS chain' $(SCANSIM)/fault/scan_shift.out)" -eq 6
	@echo "scan_shift fails on the cut chain and the wrong length, as it must"

# The four-state run must fail on a netlist whose egress toggle has its reset
# tied off, which leaves m_axis_cmb_tvalid unknown.
xprop-fault:
	mkdir -p $(SCANSIM)/fault
	$(PYTHON) tests/faults/broken_netlist.py tie-reset $(SIM_NETLIST) $(SCANSIM)/fault/reset_tied.v
	! bash scripts/xprop.sh $(SCANSIM)/fault/reset_tied.v $(SCANSIM)/fault > $(SCANSIM)/fault/xprop.out 2>&1
	grep -q "^FAIL .*: m_axis_cmb_tvalid is x" $(SCANSIM)/fault/xprop.out
	@echo "xprop fails on the tied reset, as it must"

# Correlator power cones against the RTL
POWER_CONE ?= $(CURDIR)/build/power-cone

power-cone:
	POWER_NETLIST=$(SIM_NETLIST) yosys -q -c scripts/power_cone.tcl

# The cone check must fail on a netlist with two power bits of lane 2 swapped.
power-cone-fault:
	mkdir -p $(POWER_CONE)
	awk -v lane=2 -v first=4 -v second=5 -f tests/faults/swapped_power_bits.awk $(SIM_NETLIST) $(SIM_NETLIST) \
	    > $(POWER_CONE)/swapped_power_bits.v
	! POWER_NETLIST=$(POWER_CONE)/swapped_power_bits.v yosys -q -c scripts/power_cone.tcl > $(POWER_CONE)/fault.out 2>&1
	grep "^POWER CONE FAIL: lane 2 " $(POWER_CONE)/fault.out
	@echo "power_cone fails on the swapped power bits, as it must"

# After the tree with placement parasitics, or on a routed database with the
# SPEF files of a sign-off run (REPORT_ODB, REPORT_SPEF as "slow FILE fast
# FILE typical FILE")
REPORT_ODB  ?= $(RESULTS)/4_cts.odb
REPORT_SPEF ?=

clock-report:
	CLOCK_ODB=$(REPORT_ODB) $(if $(REPORT_SPEF),CLOCK_SPEF="$(REPORT_SPEF)") VIEWS=$(BUILD)/views \
	    $(OPENROAD) scripts/clock_report.tcl -log $(BUILD)/logs/clock_report.log

# Clock nets under placement and global routing parasitics, from the routed
# database and the global routes written with it
CLOCK_NETS_ODB      ?= $(RESULTS)/5_1_grt.odb
CLOCK_NETS_SEGMENTS ?= $(RESULTS)/5_1_grt.segments
CLOCK_NETS_OUT      ?= $(BUILD)/clock_nets

clock-nets:
	CLOCK_NETS_ODB=$(CLOCK_NETS_ODB) CLOCK_NETS_SEGMENTS=$(CLOCK_NETS_SEGMENTS) CLOCK_NETS_OUT=$(CLOCK_NETS_OUT) \
	    VIEWS=$(BUILD)/views $(OPENROAD) scripts/clock_nets.tcl -log $(BUILD)/logs/clock_nets.log
	$(PYTHON) scripts/clock_nets.py $(CLOCK_NETS_OUT) $(CLOCK_NETS_SEGMENTS)

hold-cells:
	HOLD_ODB=$(REPORT_ODB) $(if $(REPORT_SPEF),HOLD_SPEF="$(REPORT_SPEF)") VIEWS=$(BUILD)/views \
	    $(OPENROAD) scripts/hold_cells.tcl -log $(BUILD)/logs/hold_cells.log

# The clock report must fail on a tree with one SRAM clock pin delayed.
clock-report-fault:
	mkdir -p $(BUILD)/faults
	CLOCK_ODB=$(RESULTS)/4_cts.odb BROKEN_ODB=$(BUILD)/faults/late_sram_clock.odb $(OPENROAD) tests/faults/late_sram_clock.tcl
	! CLOCK_ODB=$(BUILD)/faults/late_sram_clock.odb VIEWS=$(BUILD)/views $(OPENROAD) scripts/clock_report.tcl \
	    > $(BUILD)/faults/clock_report.log 2>&1
	grep -q "^MISS clk_core skew .* at fast" $(BUILD)/faults/clock_report.log
	@echo "clock_report fails on the late SRAM clock, as it must"

# The hold-cell report must fail on a hold cell within one clock domain.
hold-cells-fault:
	mkdir -p $(BUILD)/faults
	HOLD_ODB=$(RESULTS)/4_cts.odb VIEWS=$(BUILD)/views BROKEN_ODB=$(BUILD)/faults/unclassified_hold.odb \
	    $(OPENROAD) tests/faults/unclassified_hold.tcl
	! HOLD_ODB=$(BUILD)/faults/unclassified_hold.odb VIEWS=$(BUILD)/views $(OPENROAD) scripts/hold_cells.tcl \
	    > $(BUILD)/faults/hold_cells.log 2>&1
	grep -q "^UNCLASSIFIED .*hold900001" $(BUILD)/faults/hold_cells.log
	@echo "hold_cells fails on the unclassified hold cell, as it must"

# ----------------------------------------------------------------------------
# Random synchronizer latency
# ----------------------------------------------------------------------------

# The reset runs with the models of tb/jitter in place of acr_sync and
# acr_reset_sync, once a seed. Each model may take a change one destination
# cycle late, so a toggle and a reset indication can resolve in different
# cycles.
JITTER       ?= $(CURDIR)/build/jitter
JITTER_RUNS  ?= reset_h reset_core
JITTER_SEEDS ?= 1 2 3 4 5 6 7 8
JITTER_JOBS  ?= 3

sync-jitter:
	bash scripts/sync_jitter.sh $(JITTER) rtl "$(JITTER_RUNS)" "$(JITTER_SEEDS)" $(JITTER_JOBS)

# The sweep must fail on an RTL copy whose reset indications are not held
# after the release.
sync-jitter-fault:
	rm -rf $(JITTER)/fault
	mkdir -p $(JITTER)/fault
	cp -r rtl $(JITTER)/fault/rtl
	sed -i -e 's/assign core_down = !core_up_hold\[3\];/assign core_down = !core_up_hold[0];/' \
	    -e 's/assign bus_down = !bus_up_hold\[3\];/assign bus_down = !bus_up_hold[0];/' $(JITTER)/fault/rtl/acr_regs.sv
	! cmp -s rtl/acr_regs.sv $(JITTER)/fault/rtl/acr_regs.sv
	! bash scripts/sync_jitter.sh $(JITTER)/fault/out $(JITTER)/fault/rtl reset_core "1 2" $(JITTER_JOBS) \
	    > $(JITTER)/fault/sweep.out 2>&1
	grep -q "^FAIL reset_core seed " $(JITTER)/fault/sweep.out
	@echo "sync jitter fails on the indications without their hold, as it must"

# ----------------------------------------------------------------------------
# Project targets
# ----------------------------------------------------------------------------

test:
	bash scripts/ci_test.sh

model:
	$(PYTHON) model/generate.py

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# Cells coloured by unit, the SRAMs and the power straps, from a placed or
# routed database (PLACED); the picture fails on a database with no cell and
# on a shape table it cannot read.
picture: views
	PICTURE_ODB=$(PLACED) PICTURE_SHAPES=$(BUILD)/picture_shapes.txt $(OPENROAD) scripts/layout_units.tcl
	klayout -zz -r scripts/layout_picture.py -rd shapes=$(BUILD)/picture_shapes.txt -rd png=runs/layout.png

# The project's own mutation run, for the module that the sign-off check keeps
mutants:
	$(PYTHON) scripts/mutants.py --jobs 3

# Placed slack in each mode, with placement parasitics
report-timing:
	$(ORFS) run REPORT_ODB=$(PLACED) REPORT_SDC=$(CURDIR)/constraints/acr_func.sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_timing_func
	$(ORFS) run REPORT_ODB=$(PLACED) REPORT_SDC=$(CURDIR)/constraints/acr_shift.sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_timing_shift

include flow/signoff.mk
