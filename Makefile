DESIGN := hn_wdb
BUILD := build/$(DESIGN)
THREADS ?= 4
export BUILD THREADS
export QT_QPA_PLATFORM := offscreen

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES := $(RTL)

YOSYS := yosys -q -l
OPENROAD := openroad -exit -no_init -threads $(THREADS) -log
CHECK := python3 scripts/check_floorplan.py

LIB := flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/scan.tcl
SETUP := flow/$(DESIGN)/setup.tcl
SDC := constraints/func.sdc

SYNTH_IN := $(RTL) $(SETUP) flow/lib/kit.tcl flow/$(DESIGN)/synth.tcl flow/$(DESIGN)/abc.script
FLOORPLAN_IN := $(BUILD)/synth/$(DESIGN).v $(SETUP) $(LIB) $(SDC) \
	flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pins.tcl flow/$(DESIGN)/pdn.tcl
GLOBAL_IN := $(BUILD)/floorplan/floorplan.odb $(SETUP) $(LIB) $(SDC) flow/$(DESIGN)/global_place.tcl
PLACE_IN := $(BUILD)/place/global.odb $(SETUP) $(LIB) $(SDC) flow/$(DESIGN)/place.tcl

.PHONY: all synth floorplan global place ci front-end fourstate model ci-flow check-floorplan power-sources early clean FORCE
.DELETE_ON_ERROR:

all: place

# content stamps: rewritten only when the hash of an input changes, so a
# stage reruns on new content and never on a new date alone
define stamp
@mkdir -p $(@D)
@sha256sum $(STAMP_IN) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs.sha: STAMP_IN = $(SYNTH_IN)
$(BUILD)/synth/inputs.sha: FORCE
	$(stamp)

$(BUILD)/floorplan/inputs.sha: STAMP_IN = $(FLOORPLAN_IN)
$(BUILD)/floorplan/inputs.sha: FORCE | $(BUILD)/synth/$(DESIGN).v
	$(stamp)

$(BUILD)/place/global.sha: STAMP_IN = $(GLOBAL_IN)
$(BUILD)/place/global.sha: FORCE | $(BUILD)/floorplan/floorplan.odb
	$(stamp)

$(BUILD)/place/inputs.sha: STAMP_IN = $(PLACE_IN)
$(BUILD)/place/inputs.sha: FORCE | $(BUILD)/place/global.odb
	$(stamp)

# stages
synth: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(YOSYS) $(BUILD)/synth/yosys.log -c flow/$(DESIGN)/synth.tcl

floorplan: $(BUILD)/floorplan/floorplan.odb
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(OPENROAD) $(BUILD)/floorplan/openroad.log flow/$(DESIGN)/floorplan.tcl

global: $(BUILD)/place/global.odb
$(BUILD)/place/global.odb: $(BUILD)/place/global.sha
	$(OPENROAD) $(BUILD)/place/global.log flow/$(DESIGN)/global_place.tcl

place: $(BUILD)/place/$(DESIGN).odb
$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(OPENROAD) $(BUILD)/place/openroad.log flow/$(DESIGN)/place.tcl

# checks
ci: front-end fourstate ci-flow early check-floorplan

front-end:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/front-end

fourstate:
	tests/fourstate/run.sh

model:
	model/run_murphi.sh

ci-flow: $(BUILD)/place/global.odb
	$(OPENROAD) $(BUILD)/place/checks.log flow/$(DESIGN)/checks.tcl

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	$(CHECK) $<

early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $< --out $(BUILD)/signoff/early

# the bump feed points of signoff/hn_wdb.toml, from the floorplan's grid
power-sources: $(BUILD)/floorplan/floorplan.odb
	openroad -python -exit flow/$(DESIGN)/power_sources.py $< signoff/$(DESIGN).toml

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place
