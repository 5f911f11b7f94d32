# ============================================================================
# Makefile
# Flow of the flat block, hand-off views and sign-off
# ============================================================================

SHELL     := /bin/bash
FLOW      := build/flow
KEYS      := $(FLOW)/keys
LOGS      := $(FLOW)/logs
YOSYS     ?= yosys
OPENROAD  ?= openroad -exit -no_init -threads 6
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
COMMON    := flow/settings.tcl flow/common.tcl
ROUTE_SET := flow/settings_route.tcl
MODES     := func shift capture

export RTL_FILES
export INTERP_TAPS

.PHONY: all synth floorplan scan pdn global_place stitch place cts hold global_route detail_route eco antenna final gds views \
        signoff early ir ir-shift check-floorplan checks ci clean FORCE
all: gds views

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# Each stage reruns when the content of its inputs changes, not their dates.
# A key file holds the hash of the stage's inputs and the key of the stage
# before it, and is rewritten only when that hash changes.
define key
	@mkdir -p $(KEYS) $(LOGS)
	@(cat $(filter-out FORCE,$^); echo "$(RTL_FILES) INTERP_TAPS=$(INTERP_TAPS)") | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(KEYS)/synth:        $(RTL_FILES) flow/synth.tcl $(COMMON) FORCE ; $(key)
$(KEYS)/floorplan:    $(KEYS)/synth flow/floorplan.tcl $(COMMON) FORCE ; $(key)
$(KEYS)/scan:         $(KEYS)/floorplan flow/scan.tcl FORCE ; $(key)
$(KEYS)/pdn:          $(KEYS)/scan flow/pdn.tcl FORCE ; $(key)
$(KEYS)/global_place: $(KEYS)/pdn flow/global_place.tcl constraints/func.sdc FORCE ; $(key)
$(KEYS)/stitch:       $(KEYS)/global_place flow/stitch.tcl FORCE ; $(key)
$(KEYS)/place:        $(KEYS)/stitch flow/place.tcl constraints/func.sdc FORCE ; $(key)
$(KEYS)/cts:          $(KEYS)/place flow/cts.tcl $(ROUTE_SET) constraints/func.sdc FORCE ; $(key)
$(KEYS)/hold_shift:   $(KEYS)/cts flow/hold.tcl constraints/shift.sdc FORCE ; $(key)
$(KEYS)/hold_capture: $(KEYS)/hold_shift constraints/capture.sdc FORCE ; $(key)
$(KEYS)/global_route: $(KEYS)/hold_capture flow/global_route.tcl FORCE ; $(key)
$(KEYS)/detail_route: $(KEYS)/global_route flow/detail_route.tcl FORCE ; $(key)
$(KEYS)/eco:          $(KEYS)/detail_route flow/eco.tcl flow/extract.tcl constraints/func.sdc FORCE ; $(key)
$(KEYS)/antenna:      $(KEYS)/eco flow/antenna.tcl scripts/antenna_gds.sh scripts/antenna_gds_report.py \
                      scripts/stream_gds.py FORCE ; $(key)
$(KEYS)/final:        $(KEYS)/antenna flow/final.tcl FORCE ; $(key)
$(KEYS)/gds:          $(KEYS)/final scripts/stream_gds.py FORCE ; $(key)
$(KEYS)/views:        $(KEYS)/final flow/views.sh flow/views_common.tcl flow/views_extract.tcl flow/views_model.tcl flow/views.tcl \
                      $(COMMON) $(ROUTE_SET) $(SDC_FILES) FORCE ; $(key)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: build/synth/bareilly_ceq.v
build/synth/bareilly_ceq.v: $(KEYS)/synth
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@grep -E '^ +[0-9]+ .* cells$$' $(FLOW)/reports/synth_stat.txt

floorplan: $(FLOW)/floorplan.odb
$(FLOW)/floorplan.odb: $(KEYS)/floorplan build/synth/bareilly_ceq.v
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; exit 1)

scan: $(FLOW)/scan.odb
$(FLOW)/scan.odb: $(KEYS)/scan $(FLOW)/floorplan.odb
	$(OPENROAD) flow/scan.tcl > $(LOGS)/scan.log 2>&1 || (tail -20 $(LOGS)/scan.log; exit 1)

pdn: $(FLOW)/pdn.odb
$(FLOW)/pdn.odb: $(KEYS)/pdn $(FLOW)/scan.odb
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || (tail -20 $(LOGS)/pdn.log; exit 1)

global_place: $(FLOW)/global_place.odb
$(FLOW)/global_place.odb: $(KEYS)/global_place $(FLOW)/pdn.odb
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/global_place.log 2>&1 || (tail -20 $(LOGS)/global_place.log; exit 1)

# Stitching closes the scan paths, so every mode's constraints are checked
# from here on, at each corner in a session of its own.
TIMING_CORNERS := slow fast

stitch: $(FLOW)/stitch.odb
$(FLOW)/stitch.odb: $(KEYS)/stitch $(FLOW)/global_place.odb
	$(OPENROAD) flow/stitch.tcl > $(LOGS)/stitch.log 2>&1 || (tail -20 $(LOGS)/stitch.log; exit 1)
	@for mode in $(MODES); do for corner in $(TIMING_CORNERS); do \
	  STAGE=stitch MODE=$$mode CORNER=$$corner $(OPENROAD) flow/timing.tcl > $(LOGS)/stitch_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/stitch_$${mode}_$$corner.log; rm -f $@; exit 1; }; \
	  cat $(FLOW)/reports/stitch_$${mode}_$$corner.summary; \
	done; done

place: $(FLOW)/place.odb
$(FLOW)/place.odb: $(KEYS)/place $(FLOW)/stitch.odb
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; exit 1)
	@for mode in $(MODES); do for corner in $(TIMING_CORNERS); do \
	  STAGE=place MODE=$$mode CORNER=$$corner $(OPENROAD) flow/timing.tcl > $(LOGS)/place_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/place_$${mode}_$$corner.log; rm -f $@; exit 1; }; \
	  cat $(FLOW)/reports/place_$${mode}_$$corner.summary; \
	done; done

# ----------------------------------------------------------------------------
# Clock tree, routing and views
# ----------------------------------------------------------------------------

# Each timing report from the tree on uses propagated clocks.
define timing_reports
	@for mode in $(MODES); do for corner in $(TIMING_CORNERS); do \
	  STAGE=$(1) MODE=$$mode CORNER=$$corner $(OPENROAD) flow/timing.tcl > $(LOGS)/$(1)_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/$(1)_$${mode}_$$corner.log; exit 1; }; \
	  cat $(FLOW)/reports/$(1)_$${mode}_$$corner.summary; \
	done; done
endef

cts: $(FLOW)/cts.odb
$(FLOW)/cts.odb: $(KEYS)/cts $(FLOW)/place.odb
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)

# Shift and capture paths get their own hold repair, one mode per session.
hold: $(FLOW)/hold_capture.odb
$(FLOW)/hold_shift.odb: $(KEYS)/hold_shift $(FLOW)/cts.odb
	MODE=shift PREVIOUS=cts $(OPENROAD) flow/hold.tcl > $(LOGS)/hold_shift.log 2>&1 || (tail -20 $(LOGS)/hold_shift.log; exit 1)
$(FLOW)/hold_capture.odb: $(KEYS)/hold_capture $(FLOW)/hold_shift.odb
	MODE=capture PREVIOUS=hold_shift $(OPENROAD) flow/hold.tcl > $(LOGS)/hold_capture.log 2>&1 || (tail -20 $(LOGS)/hold_capture.log; exit 1)
	$(call timing_reports,hold_capture)

global_route: $(FLOW)/global_route.odb
$(FLOW)/global_route.odb: $(KEYS)/global_route $(FLOW)/hold_capture.odb
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1 || (tail -20 $(LOGS)/global_route.log; exit 1)
	@grep -E 'Total|overflow' $(FLOW)/reports/congestion.rpt 2> /dev/null | tail -3 || true

detail_route: $(FLOW)/detail_route.odb
$(FLOW)/detail_route.odb: $(KEYS)/detail_route $(FLOW)/global_route.odb
	$(OPENROAD) flow/detail_route.tcl > $(LOGS)/detail_route.log 2>&1 || (tail -20 $(LOGS)/detail_route.log; exit 1)

# Repair on the routed database with extracted parasitics, then an
# incremental route of the nets it touched.
eco: $(FLOW)/eco.odb
$(FLOW)/eco.odb: $(KEYS)/eco $(FLOW)/detail_route.odb
	$(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || (tail -20 $(LOGS)/eco.log; exit 1)
	$(call timing_reports,eco)

antenna: $(FLOW)/antenna.odb
$(FLOW)/antenna.odb: $(KEYS)/antenna $(FLOW)/eco.odb
	$(OPENROAD) flow/antenna.tcl > $(LOGS)/antenna.log 2>&1 || (tail -20 $(LOGS)/antenna.log; exit 1)
	@grep -E '^Antenna stage' $(LOGS)/antenna.log

final: build/final/bareilly_ceq.odb
build/final/bareilly_ceq.odb: $(KEYS)/final $(FLOW)/antenna.odb
	$(OPENROAD) flow/final.tcl > $(LOGS)/final.log 2>&1 || (tail -20 $(LOGS)/final.log; exit 1)

gds: build/final/bareilly_ceq.gds
build/final/bareilly_ceq.gds: $(KEYS)/gds build/final/bareilly_ceq.odb
	$(PYTHON_EXE) scripts/stream_gds.py > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)

# Parasitics, netlists and abstract, then a timing model and the constraints
# of every mode at each corner, four sessions at a time. views.txt lists
# the views with their checksums.
VIEW_LIST := build/final/views.txt

views: $(VIEW_LIST) scan-map
$(VIEW_LIST): $(KEYS)/views build/final/bareilly_ceq.odb build/final/bareilly_ceq.gds
	@rm -f $@
	bash flow/views.sh $(LOGS)
	@grep -c . $@ | xargs printf '%s views listed in $@\n'

# The whole sign-off: every check of signoff/bareilly_ceq.toml on the final
# database and GDS, then the hand-off views and the project's own checks,
# whatever the verdict; the GDS antenna check runs beside them from the
# start. RECORD=--record renews runs/signoff.csv from this run's figures.
RECORD ?=
signoff: build/final/bareilly_ceq.gds
	@mkdir -p $(LOGS)
	$(MAKE) antenna-gds > $(LOGS)/antenna_gds.txt 2>&1 & antenna=$$!; \
	signoff run signoff/bareilly_ceq.toml --out build/signoff/bareilly_ceq -j 8 $(RECORD); status=$$?; \
	  $(MAKE) views checks mbist-faults mbist-faults-bad || status=1; \
	  wait $$antenna || status=1; tail -40 $(LOGS)/antenna_gds.txt; exit $$status

# ----------------------------------------------------------------------------
# Antenna ratios of the GDS
# ----------------------------------------------------------------------------

# The kit's antenna deck, made stricter at run time, on the streamed GDS with
# the SRAMs' own gates and wire (scripts/antenna_gds.sh). antenna-gds-bad
# runs it on the same GDS with every diode taken out, and passes only if the
# check fails there.
.PHONY: antenna-gds antenna-gds-bad
antenna-gds: build/final/bareilly_ceq.gds
	bash scripts/antenna_gds.sh build/final/bareilly_ceq.gds build/antenna

antenna-gds-bad: build/final/bareilly_ceq.gds
	@rm -rf build/antenna_bad && mkdir -p build/antenna_bad
	$(PYTHON_EXE) scripts/strip_diodes.py build/final/bareilly_ceq.gds build/antenna_bad/no_diodes.gds
	@if bash scripts/antenna_gds.sh build/antenna_bad/no_diodes.gds build/antenna_bad/check; then \
	  echo "ANTENNA GDS BAD: the GDS without diodes passed"; exit 1; \
	else echo "ANTENNA GDS BAD: the GDS without diodes fails, as required"; fi

# ----------------------------------------------------------------------------
# Shift IR drop
# ----------------------------------------------------------------------------

# Static drop of the shift current at 1.25 times the larger of the shift and
# functional peaks. IR_SHIFT_ACTIVITY and IR_FUNC_ACTIVITY take a VCD or SAIF
# of the gate-level runs. Until those exist, the script's stand-ins apply.
IR_ODB ?= build/final/bareilly_ceq.odb
export IR_ODB IR_SPEF IR_SHIFT_ACTIVITY IR_FUNC_ACTIVITY IR_SHIFT_SCOPE IR_FUNC_SCOPE IR_CORNER IR_DIR

.PHONY: ir-shift
ir-shift:
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/ir_shift.tcl > $(LOGS)/ir_shift.log 2>&1; status=$$?; \
	  grep -E '^(Shift|Functional|Target|VDD|VSS) |ERROR' $(LOGS)/ir_shift.log; exit $$status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: $(FLOW)/place.odb
	signoff run signoff/bareilly_ceq.toml --early $(FLOW)/place.odb --out build/signoff_early

ir: $(FLOW)/place.odb
	$(OPENROAD) flow/ir.tcl 2>&1 | tee $(LOGS)/ir.log | grep -E 'Supply|Worstcase|Average|power'

check-floorplan: $(FLOW)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl
	$(OPENROAD) scripts/check_floorplan_test.tcl

# Setup and hold from scan_en to every test enable and group gate enable,
# in shift and capture at each corner. SCAN_ENABLE_SDC names another folder
# of mode constraints to check instead of constraints/.
SCAN_ENABLE_STAGE ?= hold_capture
SCAN_ENABLE_SDC   ?=

.PHONY: check-scan-enable
check-scan-enable: $(FLOW)/$(SCAN_ENABLE_STAGE).odb
	@status=0; for mode in shift capture; do for corner in $(TIMING_CORNERS); do \
	  STAGE=$(SCAN_ENABLE_STAGE) SDC_DIR=$(SCAN_ENABLE_SDC) MODE=$$mode CORNER=$$corner \
	    $(OPENROAD) scripts/check_scan_enable.tcl > $(LOGS)/scan_enable_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(scan_en|PASS|FAIL)|ERROR' $(LOGS)/scan_enable_$${mode}_$$corner.log; \
	done; done; exit $$status

ci:
	bash .ci/run

clean:
	rm -rf $(FLOW) build/synth build/final build/signoff build/signoff_early


# ============================================================================
# Scan on the final netlist
# ============================================================================

ODB         ?= build/final/bareilly_ceq.odb
SCAN_REPORT ?= build/flow/reports/scan_chains.txt
SCAN        := build/scan
SCAN_TCL    := openroad -exit -no_init -threads 4
SCAN_TB     := tb/scan_shift_tb.sv tb/scan_cells.sv scripts/scan_sim.sh
SCAN_RUN    := +verilator+rand+reset+2
VCD_WINDOW  ?= 128

.PHONY: scan-netlist scan-map scan-sim scan-activity scan-faults

# The netlist and chain list are rewritten only when their content changes,
# so the simulator is rebuilt only for a changed design.
scan-netlist: $(SCAN)/bareilly_ceq.v
$(SCAN)/bareilly_ceq.v: FORCE
	@mkdir -p $(SCAN)
	ODB=$(ODB) NETLIST=$@.new $(SCAN_TCL) scripts/scan_netlist.tcl > $(SCAN)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN)/netlist.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN)/scan_chains.svh: $(SCAN)/bareilly_ceq.v FORCE
	NETLIST=$< SCAN_REPORT=$(SCAN_REPORT) SCAN_INCLUDE=$@.new \
	  $(SCAN_TCL) scripts/scan_chains.tcl > $(SCAN)/chains.log 2>&1 \
	  || { grep -E '^FAIL|ERROR' $(SCAN)/chains.log | head -20; rm -f $@.new; exit 1; }
	@grep -E '^Chain|^They' $(SCAN)/chains.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN)/sim/Vscan_shift_tb: $(SCAN)/bareilly_ceq.v $(SCAN)/scan_chains.svh $(SCAN_TB)
	scripts/scan_sim.sh $(SCAN)/bareilly_ceq.v $(SCAN) $(SCAN)/sim trace

scan-sim: $(SCAN)/sim/Vscan_shift_tb
	$< $(SCAN_RUN) > $(SCAN)/sim.log
	@grep -v '^-' $(SCAN)/sim.log | head -30
	@grep -q '^SCAN PASS' $(SCAN)/sim.log

# Shift activity for the IR check, read by read_vcd -scope scan_shift_tb/dut
scan-activity: $(SCAN)/sim/Vscan_shift_tb
	$< $(SCAN_RUN) +vcd=$(SCAN)/shift_activity.vcd +window=$(VCD_WINDOW) > $(SCAN)/activity.log
	@grep -v '^-' $(SCAN)/activity.log
	@grep -q '^SCAN PASS' $(SCAN)/activity.log
	ODB=$(ODB) VCD=$(SCAN)/shift_activity.vcd VCD_SCOPE=scan_shift_tb/dut \
	  $(SCAN_TCL) scripts/scan_activity.tcl > $(SCAN)/activity_read.log 2>&1 \
	  || { tail -5 $(SCAN)/activity_read.log; exit 1; }
	@grep -E '^All' $(SCAN)/activity_read.log

# Shift power of each group over the test-clock periods in which it pulses,
# from the scan simulation's shift activity split by group
.PHONY: shift-groups
shift-groups: scan-activity $(VIEW_LIST)
	python3 scripts/shift_group_activity.py $(SCAN)/shift_activity.vcd scan_shift_tb.phase $(SCAN)/shift_activity_g
	ODB=$(ODB) VCD=$(SCAN)/shift_activity.vcd GROUP_VCD=$(SCAN)/shift_activity_g REPORT=$(SCAN)/shift_groups.txt \
	  $(SCAN_TCL) scripts/shift_group_power.tcl > $(SCAN)/shift_groups.log 2>&1 \
	  || { grep -E 'ERROR|FAIL' $(SCAN)/shift_groups.log | head; exit 1; }
	@sed -n '4,$$p' $(SCAN)/shift_groups.txt

scan-map: FORCE
	@mkdir -p $(SCAN)
	ODB=$(ODB) SCAN_REPORT=$(SCAN_REPORT) SCAN_MAP=$(SCAN)/shift_group_map.csv \
	  $(SCAN_TCL) scripts/scan_chains.tcl > $(SCAN)/map.log 2>&1 \
	  || { grep -E '^FAIL|ERROR' $(SCAN)/map.log | head -20; exit 1; }
	@grep -E '^Chain|^They|^Wrote' $(SCAN)/map.log

# Each planted fault must make the simulation fail. The simulation keeps the
# chains traced from the good netlist, and the trace of the faulty one is
# shown beside it.
scan-faults: scan-fault-chain scan-fault-capture
scan-fault-%: $(SCAN)/scan_chains.svh
	@mkdir -p $(SCAN)/fault_$*
	SCAN_FAULT=$* ODB=$(ODB) NETLIST=$(SCAN)/fault_$*/bareilly_ceq.v \
	  $(SCAN_TCL) scripts/scan_netlist.tcl > $(SCAN)/fault_$*/netlist.log 2>&1 \
	  || { tail -20 $(SCAN)/fault_$*/netlist.log; exit 1; }
	@grep -E 'Swapped|Joined' $(SCAN)/fault_$*/netlist.log
	-NETLIST=$(SCAN)/fault_$*/bareilly_ceq.v SCAN_REPORT=$(SCAN_REPORT) \
	  $(SCAN_TCL) scripts/scan_chains.tcl 2>&1 | grep -E '^FAIL|^ERROR|^They match' | head -5
	scripts/scan_sim.sh $(SCAN)/fault_$*/bareilly_ceq.v $(SCAN) $(SCAN)/fault_$*/sim
	$(SCAN)/fault_$*/sim/Vscan_shift_tb $(SCAN_RUN) > $(SCAN)/fault_$*/sim.log
	@grep -v '^-' $(SCAN)/fault_$*/sim.log | head -12
	@grep -q '^SCAN FAIL' $(SCAN)/fault_$*/sim.log && echo "Fault $* caught by the scan simulation."

# ============================================================================
# Own checks on the final database
# ============================================================================

# Floorplan and scan targets, clock insertion and skew per group, the scan
# simulation with its shift-group map, scan_en timing on the ECO's
# extraction, and the shift IR drop on the simulated shift activity against
# the sign-off power of the burst.
.PHONY: check-final clock-skew
check-final: build/final/bareilly_ceq.odb
	FINAL=1 $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_final.log 2>&1 \
	  || { grep -E 'FAIL|ERROR' $(LOGS)/check_final.log; exit 1; }
	@tail -1 $(LOGS)/check_final.log

clock-skew: $(VIEW_LIST)
	STAGE=final MODE=func $(OPENROAD) scripts/clock_skew.tcl > $(LOGS)/clock_skew.log 2>&1 \
	  || { grep -E 'ERROR|failed' -A12 $(LOGS)/clock_skew.log; exit 1; }
	@grep -E '^(clock|clk|axil_clk|CLOCK)' $(LOGS)/clock_skew.log

checks: check-final clock-skew scan-map scan-sim scan-activity shift-groups check-views
	$(MAKE) check-scan-enable SCAN_ENABLE_STAGE=antenna
	$(MAKE) ir-shift IR_SHIFT_ACTIVITY=build/scan/shift_activity.vcd \
	  IR_FUNC_ACTIVITY=build/signoff/bareilly_ceq/report.json
	bash scripts/xcheck.sh

# ============================================================================
# Own checks on the hand-off views
# ============================================================================

# The abstract against the final database, the timing models against the
# block's own port timing at each corner, and the shift-group map against
# the shift simulation of the final netlist. Each check's planted faults
# must then make it fail.
VIEW_TCL := openroad -exit -no_init -threads 4
VIEW_STA := sta -no_init -exit
CORNERS  := slow typ fast

.PHONY: check-views check-abstract check-model check-scan-map
check-views: check-abstract check-model check-scan-map
	bash scripts/check_views_faults.sh

check-abstract: $(VIEW_LIST)
	$(VIEW_TCL) scripts/check_abstract.tcl > $(LOGS)/check_abstract.log 2>&1 \
	  || { grep -E '^FAIL|ERROR' $(LOGS)/check_abstract.log | head -20; exit 1; }
	@tail -1 $(LOGS)/check_abstract.log

# The block's side needs the database and takes about a minute, so the
# corners run side by side on one thread each.
check-model: $(VIEW_LIST)
	@mkdir -p build/views
	@for corner in $(CORNERS); do \
	  { CORNER=$$corner SIDE=block openroad -exit -no_init -threads 1 scripts/check_model.tcl \
	      > $(LOGS)/check_model_block_$$corner.log 2>&1 \
	    && CORNER=$$corner SIDE=model $(VIEW_STA) scripts/check_model.tcl > $(LOGS)/check_model_$$corner.log 2>&1; } & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in $(CORNERS); do \
	  grep -hE '^(ERROR|Error)' $(LOGS)/check_model_block_$$corner.log; \
	  grep -hE '^(FAIL|Model|ERROR|Error)' $(LOGS)/check_model_$$corner.log 2> /dev/null | head -12; \
	done; \
	cat $(foreach corner,$(CORNERS),build/views/model_check_$(corner).rpt) > build/views/model_check.rpt 2> /dev/null; \
	exit $$status

check-scan-map: scan-map $(SCAN)/sim/Vscan_shift_tb
	$(SCAN)/sim/Vscan_shift_tb $(SCAN_RUN) +map=$(SCAN)/shift_group_map.csv > $(SCAN)/map_sim.log
	@grep -v '^-' $(SCAN)/map_sim.log | grep -E '^(Shift|SCAN|ERROR)' | head -12
	@grep -q '^Shift-group map' $(SCAN)/map_sim.log && grep -q '^SCAN PASS' $(SCAN)/map_sim.log

# ============================================================================
# RTL bench from an all-ones start
# ============================================================================

# Every register and macro bit starts at one before reset, and the RTL
# assertions are compiled in. A failed assertion stops the run with a
# non-zero exit.
ONES       := build/sim_ones
ONES_TESTS ?= $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
ONES_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ONES_LIB   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: sim-ones
sim-ones: $(ONES)/obj/Vbench
	@for test in $(ONES_TESTS); do \
	  $< +verilator+rand+reset+1 +test=$$test > $(ONES)/$$test.log 2>&1; status=$$?; \
	  grep -E '^BENCH (PASS|FAIL)|Assertion failed' $(ONES)/$$test.log | head -5 | sed "s/^/$$test: /"; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(ONES)/$$test.log && ! grep -q 'Assertion failed' $(ONES)/$$test.log \
	    || { echo "sim-ones: $$test failed, see $(ONES)/$$test.log"; exit 1; }; \
	done

# The clock mux is built from its Liberty function and the clock gate comes
# from tb/scan_cells.sv, as in the scan simulation.
$(ONES)/obj/Vbench: $(RTL_FILES) tb/bareilly_ceq_tb.sv tb/scan_cells.sv
	@mkdir -p $(ONES)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(ONES_LIB); write_verilog -noattr $(ONES)/cells.v"
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 --top-module bareilly_ceq_tb \
	  -Mdir $(ONES)/obj -o Vbench -DFUNCTIONAL --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  $(ONES)/cells.v tb/scan_cells.sv $(ONES_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(ONES_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(ONES_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(RTL_FILES) tb/bareilly_ceq_tb.sv > $(ONES)/build.log 2>&1 || { grep -m 20 '%Error' $(ONES)/build.log; exit 1; }

# ============================================================================
# Memory BIST fault cases
# ============================================================================

# The memory BIST fault cases pass when their misses are exactly those
# listed in tests/mbist/known_misses. mbist-faults-bad runs them on a copy
# of the controller with tests/mbist/frozen_controller.patch applied (a
# deliberate test fault: release 1.1.1's controller, whose last read did not
# count) and passes only if they fail there, which shows that they can.
.PHONY: mbist-faults mbist-faults-bad
mbist-faults:
	bash tests/mbist/run.sh

MBIST_BAD := build/mbist_bad
mbist-faults-bad:
	@rm -rf $(MBIST_BAD) && mkdir -p $(MBIST_BAD)/rtl
	cp rtl/ceq_mbist.sv $(MBIST_BAD)/rtl/ceq_mbist.sv
	patch -p1 -s -d $(MBIST_BAD) --no-backup-if-mismatch < tests/mbist/frozen_controller.patch
	@if MBIST_CONTROLLER=$(MBIST_BAD)/rtl/ceq_mbist.sv bash tests/mbist/run.sh; then \
	  echo "MBIST FAULTS BAD: the fault cases passed the faulty controller"; exit 1; \
	else echo "MBIST FAULTS BAD: the fault cases fail the faulty controller, as required"; fi

# ============================================================================
# Pictures and tables
# ============================================================================

# Unit map and placement density of a routed or placed database
PICTURE_ODB ?= build/final/bareilly_ceq.odb
PICTURE_DIR ?= build/picture

.PHONY: picture cell-table cell-kinds power-units power-estimate sram-timing
picture:
	@mkdir -p $(PICTURE_DIR)
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DIR=$(PICTURE_DIR) $(OPENROAD) scripts/layout_picture.tcl \
	  > $(PICTURE_DIR)/dump.log 2>&1 || { tail -20 $(PICTURE_DIR)/dump.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DIR)

# Synthesized cells and area by unit, for the specification
cell-table: build/synth/bareilly_ceq.v
	python3 scripts/cells_by_unit.py build/synth/bareilly_ceq.v

# Cells that the flow adds to the synthesized netlist, by kind, from the
# stage checkpoints and the final database, and when KINDS_INSTANCES names a
# file, the kind of every instance
KINDS_NETLIST   ?= build/synth/bareilly_ceq.v
KINDS_STAGES    ?= $(FLOW)
KINDS_FINAL     ?= build/final/bareilly_ceq.odb
KINDS_REPORT    ?= $(FLOW)/reports/cell_kinds.txt
KINDS_INSTANCES ?=
export KINDS_NETLIST KINDS_STAGES KINDS_FINAL KINDS_REPORT KINDS_INSTANCES

cell-kinds: $(KINDS_FINAL)
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/cell_kinds.tcl > $(LOGS)/cell_kinds.log 2>&1 || { grep -E 'ERROR' $(LOGS)/cell_kinds.log; exit 1; }
	@cat $(KINDS_REPORT)
	@grep -E 'WARNING FLW' $(LOGS)/cell_kinds.log || true

# Sign-off power by unit and cell kind, from the instance kinds that
# cell-kinds writes
POWER_NETLIST ?= build/final/bareilly_ceq.v
POWER_TABLE   ?= build/signoff/bareilly_ceq/power/instances.tsv

# Burst power estimate of a checkpoint, on placement parasitics at the
# typical corner, with the pin activity of a sign-off run of the same
# synthesis
POWER_ODB      ?= $(FLOW)/global_route.odb
POWER_ACTIVITY ?= build/signoff/bareilly_ceq/activity/activity.tcl
export POWER_ODB POWER_ACTIVITY

power-estimate:
	@mkdir -p $(LOGS)
	set -o pipefail; openroad -exit -no_init -threads 4 scripts/power_estimate.tcl 2>&1 | tee $(LOGS)/power_estimate.log \
	  | grep -E '^(Group|Sequential|Combinational|Clock|Macro|Total|Activity|prefix)|ERROR'

power-units:
	@test -n "$(KINDS_INSTANCES)" || { echo "power-units needs KINDS_INSTANCES, the table that cell-kinds writes"; exit 1; }
	python3 scripts/power_by_unit.py $(POWER_NETLIST) $(POWER_TABLE) $(KINDS_INSTANCES)

# Electrical repair buffers by the root net that they serve, and every
# signal net's placement estimate against its extraction at the slow corner
REPAIR_ODB    ?= build/final/bareilly_ceq.odb
REPAIR_SPEF   ?= build/final/bareilly_ceq_slow.spef
REPAIR_STAGES ?= $(FLOW)
REPAIR_POWER  ?= build/signoff/bareilly_ceq/power/instances.tsv
REPAIR_DIR    ?= build/repair
REPAIR_TCL    := openroad -exit -no_init -threads 4
export REPAIR_ODB REPAIR_STAGES REPAIR_POWER REPAIR_DIR

.PHONY: repair-nets
repair-nets:
	@mkdir -p $(REPAIR_DIR)
	$(REPAIR_TCL) scripts/repair_nets.tcl > $(REPAIR_DIR)/repair_nets.log 2>&1 \
	  || { grep -E 'ERROR' $(REPAIR_DIR)/repair_nets.log; exit 1; }
	PARASITICS_ODB=$(REPAIR_ODB) PARASITICS=placement PARASITICS_TABLE=$(REPAIR_DIR)/nets_placement.tsv \
	  $(REPAIR_TCL) scripts/estimate_vs_extract.tcl > $(REPAIR_DIR)/nets_placement.log 2>&1 \
	  || { grep -E 'ERROR' $(REPAIR_DIR)/nets_placement.log; exit 1; }
	PARASITICS_ODB=$(REPAIR_ODB) PARASITICS=$(REPAIR_SPEF) PARASITICS_TABLE=$(REPAIR_DIR)/nets_extracted.tsv \
	  $(REPAIR_TCL) scripts/estimate_vs_extract.tcl > $(REPAIR_DIR)/nets_extracted.log 2>&1 \
	  || { grep -E 'ERROR' $(REPAIR_DIR)/nets_extracted.log; exit 1; }
	python3 scripts/repair_report.py $(REPAIR_DIR)

# Setup and hold of the SRAM inputs and the bounds of the macro clock lead
sram-timing:
	python3 scripts/sram_timing.py
