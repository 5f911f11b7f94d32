# ============================================================================
# Makefile
# Flow of the flat block through placement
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
MODES     := func shift capture

export RTL_FILES
export INTERP_TAPS

.PHONY: all synth floorplan scan pdn global_place stitch place early ir check-floorplan ci clean FORCE
all: place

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
$(KEYS)/place:        $(KEYS)/stitch flow/place.tcl flow/timing.tcl $(SDC_FILES) FORCE ; $(key)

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
# from here on.
stitch: $(FLOW)/stitch.odb
$(FLOW)/stitch.odb: $(KEYS)/stitch $(FLOW)/global_place.odb $(SDC_FILES)
	$(OPENROAD) flow/stitch.tcl > $(LOGS)/stitch.log 2>&1 || (tail -20 $(LOGS)/stitch.log; exit 1)
	@for mode in $(MODES); do \
	  STAGE=stitch MODE=$$mode $(OPENROAD) flow/timing.tcl > $(LOGS)/stitch_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/stitch_$$mode.log; rm -f $@; exit 1; }; \
	  cat $(FLOW)/reports/stitch_$$mode.summary; \
	done

place: $(FLOW)/place.odb
$(FLOW)/place.odb: $(KEYS)/place $(FLOW)/stitch.odb
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; exit 1)
	@for mode in $(MODES); do \
	  STAGE=place MODE=$$mode $(OPENROAD) flow/timing.tcl > $(LOGS)/place_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/place_$$mode.log; rm -f $@; exit 1; }; \
	  cat $(FLOW)/reports/place_$$mode.summary; \
	done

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

ci:
	bash .ci/run

clean:
	rm -rf $(FLOW) build/synth build/signoff_early
