DESIGN := hn_wdb
# a speed grade (GRADE=1g) is a level of its own, with its settings in
# flow/hn_wdb/grade_GRADE.tcl over the 900 MHz ones
GRADE ?=
LEVEL := $(DESIGN)$(if $(GRADE),_$(GRADE))
BUILD := build/$(LEVEL)
THREADS ?= 8
export BUILD THREADS GRADE
export QT_QPA_PLATFORM := offscreen

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES := $(RTL)

YOSYS := yosys -q -l
OPENROAD := openroad -exit -no_init -threads $(THREADS) -log
CHECK := python3 scripts/check_floorplan.py

LIB := flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/mirror.tcl
GRADE_SETUP := $(if $(GRADE),flow/$(DESIGN)/grade_$(GRADE).tcl)
SETUP := flow/$(DESIGN)/setup.tcl $(GRADE_SETUP)
# a grade's design.json gives its clocks to sign-off and the idle-power run
LEVEL_DESIGN := $(if $(GRADE),$(BUILD)/design.json,design.json)
SDC := constraints/func.sdc

SYNTH_IN := $(RTL) $(SETUP) flow/lib/kit.tcl flow/$(DESIGN)/synth.tcl flow/$(DESIGN)/abc.script
FLOORPLAN_IN := $(BUILD)/synth/$(DESIGN).v $(SETUP) $(LIB) $(SDC) \
	flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pins.tcl flow/$(DESIGN)/pdn.tcl flow/$(DESIGN)/spares.tcl
GLOBAL_IN := $(BUILD)/floorplan/floorplan.odb $(SETUP) $(LIB) $(SDC) flow/$(DESIGN)/global_place.tcl \
	flow/$(DESIGN)/spares.tcl
PLACE_IN := $(BUILD)/place/global.odb $(SETUP) $(LIB) $(SDC) flow/$(DESIGN)/place.tcl
CTS_IN := $(BUILD)/place/$(DESIGN).odb $(SETUP) $(LIB) flow/lib/clocks.tcl $(SDC) flow/$(DESIGN)/clock.tcl
GRT_IN := $(BUILD)/cts/$(DESIGN).odb $(SETUP) $(LIB) flow/lib/clocks.tcl $(SDC) flow/$(DESIGN)/global_route.tcl
ROUTE_IN := $(BUILD)/route/global.odb $(SETUP) $(LIB) $(SDC) flow/$(DESIGN)/route.tcl
ECO_TCL := flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/leaf_slew.tcl flow/$(DESIGN)/trim.tcl flow/lib/clocks.tcl
ECO_IN := $(BUILD)/route/$(DESIGN).odb $(SETUP) $(LIB) $(SDC) $(ECO_TCL)
FINAL_IN := $(BUILD)/eco/$(DESIGN).odb $(SETUP) $(LIB) $(SDC) flow/$(DESIGN)/final.tcl \
	flow/$(DESIGN)/views.tcl

PLATFORM := $(FLOW_HOME)/platforms/asap7
CORNERS := SS TT FF
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeregfile_64x64.lef

.PHONY: metal-layout metal-cells metal-signoff metal-signoff-run base-digest pick-loop path-classes level-signoff grade-early eco-early eco-rtl eco-source eco-synth eco-layout eco-cells eco-signoff eco-signoff-run eco-front-end eco-trace-compare all synth floorplan global place cts global-route route eco final views gds signoff signoff-run clock-report vt-share scan-shift idle-power utilization ci front-end fourstate model model-compare trace-compare ci-flow check-floorplan power-sources early clean FORCE
.DELETE_ON_ERROR:

all: place

# content stamps: rewritten only when the hash of an input changes, so a
# stage reruns on new content and never on a new date alone
# so that make signoff's two chains can check one stamp at once, each
# writes its own temporary file
define stamp
@mkdir -p $(@D)
@new=$@.$$$$; sha256sum $(STAMP_IN) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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

$(BUILD)/cts/inputs.sha: STAMP_IN = $(CTS_IN)
$(BUILD)/cts/inputs.sha: FORCE | $(BUILD)/place/$(DESIGN).odb
	$(stamp)

$(BUILD)/route/global.sha: STAMP_IN = $(GRT_IN)
$(BUILD)/route/global.sha: FORCE | $(BUILD)/cts/$(DESIGN).odb
	$(stamp)

$(BUILD)/route/inputs.sha: STAMP_IN = $(ROUTE_IN)
$(BUILD)/route/inputs.sha: FORCE | $(BUILD)/route/global.odb
	$(stamp)

$(BUILD)/eco/inputs.sha: STAMP_IN = $(ECO_IN)
$(BUILD)/eco/inputs.sha: FORCE | $(BUILD)/route/$(DESIGN).odb
	$(stamp)

$(BUILD)/final/inputs.sha: STAMP_IN = $(FINAL_IN)
$(BUILD)/final/inputs.sha: FORCE | $(BUILD)/eco/$(DESIGN).odb
	$(stamp)

# a grade's design.json
ifneq ($(GRADE),)
$(BUILD)/design.json: design.json scripts/level_design.py $(GRADE_SETUP)
	@mkdir -p $(@D)
	python3 scripts/level_design.py --grade $(GRADE_SETUP) $@
endif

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

cts: $(BUILD)/cts/$(DESIGN).odb
$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(OPENROAD) $(BUILD)/cts/openroad.log flow/$(DESIGN)/clock.tcl

global-route: $(BUILD)/route/global.odb
$(BUILD)/route/global.odb: $(BUILD)/route/global.sha
	$(OPENROAD) $(BUILD)/route/global.log flow/$(DESIGN)/global_route.tcl

route: $(BUILD)/route/$(DESIGN).odb
$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	$(OPENROAD) $(BUILD)/route/openroad.log flow/$(DESIGN)/route.tcl

# clock leaves, setup and hold repaired on the routed database, a new
# route, then a threshold-voltage trim that keeps every wire
eco: $(BUILD)/eco/$(DESIGN).odb
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	$(OPENROAD) $(BUILD)/eco/openroad.log flow/$(DESIGN)/eco.tcl

# final database, netlist, DEF and abstract, then the hand-off views
final: $(BUILD)/route/final.gds views
$(BUILD)/route/final.odb: $(BUILD)/final/inputs.sha
	$(OPENROAD) $(BUILD)/final/openroad.log flow/$(DESIGN)/final.tcl

# hand-off views of a final database, for both revisions: a timing view and
# SPEF for each corner and the SDC of each mode, each in a session of its
# own, the pin order and the GDS
MODES := func shift
views_of = $(foreach corner,$(CORNERS),$(1)/final/$(DESIGN).$(corner).lib) \
	$(foreach mode,$(MODES),$(1)/final/$(DESIGN).$(mode).sdc) $(1)/final/$(DESIGN).pin_order.tsv

define handoff
$(1)/final/$(DESIGN).%.lib: $(1)/route/final.odb
	BUILD=$(1) CORNER=$$* $(OPENROAD) $(1)/final/views.$$*.log flow/$(DESIGN)/views.tcl

$(1)/final/$(DESIGN).%.sdc: $(1)/route/final.odb constraints/%.sdc
	BUILD=$(1) SDC_MODE=$$* $(OPENROAD) $(1)/final/sdc.$$*.log flow/$(DESIGN)/final.tcl

$(1)/final/$(DESIGN).pin_order.tsv: $(1)/route/final.odb scripts/pin_order.py
	python3 scripts/pin_order.py $$< $$@

$(1)/final/gds.sha: STAMP_IN = flow/$(DESIGN)/gds.py scripts/wire_shapes.py
$(1)/final/gds.sha: FORCE
	$$(stamp)

$(1)/route/final.gds: $(1)/route/final.odb $(1)/final/gds.sha
	openroad -python -exit -no_splash scripts/wire_shapes.py $$< $(1)/final/wire_shapes.tsv
	klayout -zz -rd in_def=$(1)/final/$(DESIGN).def -rd top=$(DESIGN) -rd out=$$@ \
		-rd wire_shapes=$(1)/final/wire_shapes.tsv \
		-rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" \
		-rd allow_empty='fakeregfile_64x64$$$$' -r flow/$(DESIGN)/gds.py > $(1)/final/gds.log
endef

$(eval $(call handoff,$(BUILD)))

views: $(call views_of,$(BUILD))

gds: $(BUILD)/route/final.gds

# the project's own checks of a final layout, the base's unless CHECK_BUILD
# names another build folder
CHECK_BUILD := $(BUILD)
CHECK_OUT := $(CHECK_BUILD)/scripts
CHECK_DESIGN := $(LEVEL_DESIGN)
FINAL_V = $(CHECK_BUILD)/final/$(DESIGN).v
FINAL_SPEF = $(CHECK_BUILD)/final/$(DESIGN).TT.spef
OWN_OPENROAD := openroad -exit -no_init -no_splash

# the pick loop's own slack at SS, extracted: a report, with no limit of its own
pick-loop: $(CHECK_BUILD)/route/final.odb
	BUILD=$(CHECK_BUILD) $(OPENROAD) $(CHECK_BUILD)/final/pick_loop.log flow/$(DESIGN)/pick_loop.tcl

# setup endpoints of a final database by path class at SS, against the
# constraints of the grade that GRADE names (a report, no limit); the 900 MHz
# layout at the 1.0 GHz grade's clock is make path-classes GRADE=1g
# CHECK_BUILD=build/hn_wdb
path-classes: $(CHECK_BUILD)/route/final.odb
	BUILD=$(CHECK_BUILD) $(OPENROAD) $(CHECK_BUILD)/final/path_classes.log flow/$(DESIGN)/path_classes.tcl

# clock tree by branch, port registers against the mean, at each corner
clock-report: $(CHECK_BUILD)/route/final.odb
	for corner in SS FF TT; do \
		BUILD=$(CHECK_BUILD) DATABASE=$< CORNER=$$corner $(OPENROAD) $(CHECK_BUILD)/final/clocks.$$corner.log flow/$(DESIGN)/clock_report.tcl || exit 1; \
	done

vt-share: $(CHECK_BUILD)/route/final.odb
	python3 scripts/vt_share.py $<

scan-shift: $(CHECK_BUILD)/route/final.odb
	tests/scan/run.sh $(FINAL_V) --out $(CHECK_OUT)/scan

idle-power: $(CHECK_BUILD)/final/$(DESIGN).TT.lib $(CHECK_DESIGN)
	tests/power/run.sh $(FINAL_V) --spef $(FINAL_SPEF) --design $(CHECK_DESIGN) --out $(CHECK_OUT)/power

utilization: $(CHECK_BUILD)/route/final.odb
	$(OWN_OPENROAD) -db $< scripts/utilization.tcl

# the whole flow from a clean checkout to GDS and sign-off, every level;
# hours, and never in CI. The 900 MHz level and the grade build side by
# side, each with its own thread count. Once a level's base is final, its
# own checks and sign-off run beside its ECO revision's build, checks and
# sign-off. A failing check stops neither the others nor the sign-off runs.
PROJECT_CHECKS := clock-report vt-share scan-shift idle-power utilization
# reports with no limit of their own, written for the run's record
REPORTS := pick-loop path-classes
GRADE_THREADS ?= 7

# The sign-off runs are targets of their own because make -n runs every
# recipe line that calls make, and would start them.
signoff:
	status=0; \
	( $(MAKE) --no-print-directory level-signoff GRADE=1g THREADS=$(GRADE_THREADS) ) & \
	grade=$$!; \
	$(MAKE) --no-print-directory level-signoff GRADE= THREADS=$(THREADS) || status=1; \
	wait $$grade || status=1; \
	exit $$status

# one level: its base, then the base's checks and sign-off beside its ECO
# revision and, where the base has spare cells, its metal-only revision
METAL_SIGNOFF := $(if $(GRADE),,metal-signoff)
level-signoff: final
	status=0; \
	( base=0; for check in $(PROJECT_CHECKS) $(REPORTS) signoff-run; do $(MAKE) --no-print-directory $$check || base=1; done; exit $$base ) & \
	checks=$$!; \
	$(MAKE) --no-print-directory eco-synth || status=1; \
	for target in $(METAL_SIGNOFF); do ( $(MAKE) --no-print-directory $$target THREADS=$(METAL_THREADS) ) & done; \
	metal=$$!; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	[ -z "$(METAL_SIGNOFF)" ] || wait $$metal || status=1; \
	wait $$checks || status=1; \
	exit $$status

# both revisions record into runs/signoff.csv, one at a time
RECORD_LOCK := build/record.lock
# the sessions of 13 to 16 GB (an ECO revision's stage at either grade, a
# metal-only route) run one at a time: run 41 ran two beside the sign-off
# runs, and the kernel stopped the route for memory
MEMORY_LOCK := build/memory.lock

signoff-run: $(LEVEL_DESIGN)
	flock $(RECORD_LOCK) signoff run signoff/$(LEVEL).toml -j $(THREADS) --record --out $(BUILD)/signoff/full

# checks
# the ECO front end runs once, at 900 MHz, because the bench makes aclk from
# clk and the 1.0 GHz grade would only repeat its cycles at a shorter period
ci: front-end fourstate ci-flow early check-floorplan grade-early eco-front-end eco-early

front-end:
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/front-end

fourstate:
	tests/fourstate/run.sh

model:
	model/run_murphi.sh

# the reference model against the hand-written cases and every bench run
model-compare:
	python3 scripts/model_compare.py tests/cases
	python3 scripts/model_compare.py --run all

# every bench run on two revisions (FIRST, default HEAD; SECOND, default the
# working tree), port traces compared cycle for cycle
trace-compare:
	python3 scripts/trace_compare.py $(FIRST) $(SECOND)

ci-flow: $(BUILD)/place/global.odb
	$(OPENROAD) $(BUILD)/place/checks.log flow/$(DESIGN)/checks.tcl

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	$(CHECK) $< $(SETUP)

early: $(BUILD)/place/$(DESIGN).odb $(LEVEL_DESIGN)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $< --out $(BUILD)/signoff/early

# a grade in CI: its constraints on its floorplan, which already holds the
# scan ports and taps
grade-early:
	$(MAKE) --no-print-directory GRADE=1g build/$(DESIGN)_1g/floorplan/floorplan.odb build/$(DESIGN)_1g/design.json
	signoff run signoff/$(DESIGN)_1g.toml -j $(THREADS) --early build/$(DESIGN)_1g/floorplan/floorplan.odb \
		--out build/$(DESIGN)_1g/signoff/early

# the ECO revisions in CI: their constraints on the synthesized netlist, with
# no taps judged; the metal-only revision shares the all-layer synthesis
eco-early:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory GRADE=1g eco-synth
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) --early build/$(DESIGN)_eco/synth/$(DESIGN).v \
		--out build/$(DESIGN)_eco/signoff/early
	signoff run signoff/$(DESIGN)_1g_eco.toml -j $(THREADS) --early build/$(DESIGN)_1g_eco/synth/$(DESIGN).v \
		--out build/$(DESIGN)_1g_eco/signoff/early
	signoff run signoff/$(DESIGN)_metal_eco.toml -j $(THREADS) --early build/$(DESIGN)_eco/synth/$(DESIGN).v \
		--out build/$(DESIGN)_metal_eco/signoff/early

# the bump feed points of signoff/hn_wdb.common.toml, from the floorplan's grid
# the array at the alignment that gives the worst drop of any slice in the
# row (make bump-sweep); the table signs off that alignment
BUMP_OFFSET := 24.96 6
power-sources: $(BUILD)/floorplan/floorplan.odb
	openroad -python -exit flow/$(DESIGN)/power_sources.py $< signoff/$(DESIGN).common.toml --offset $(BUMP_OFFSET)

# static IR drop of each rail against the chip's bump array, at every x
# alignment that the slices of the row see and y in steps of BUMP_STEP um
BUMP_DB ?= $(BUILD)/place/$(DESIGN).odb
BUMP_STEP ?= 6
BUMP_JOBS ?= 4
BUMP_SCALE ?=

.PHONY: bump-sweep
bump-sweep: $(BUMP_DB)
	openroad -python -no_init -no_splash -exit -threads 1 flow/$(DESIGN)/bump_sweep.py $< \
		--out $(BUILD)/bump_sweep --step $(BUMP_STEP) --jobs $(BUMP_JOBS) $(addprefix --scale ,$(BUMP_SCALE))

# ECO revision: the base RTL with eco/credit_reserve.patch applied, and its
# bench with eco/bench.patch too, each in a copy, so that rtl/ and tb/ stay
# the base's
ECO_BUILD := build/$(LEVEL)_eco
ECO_RTL := $(ECO_BUILD)/rtl_source
ECO_SOURCE := $(ECO_BUILD)/source

eco-rtl: FORCE
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL)
	cp -r rtl tb sim design.json $(ECO_RTL)/
	patch -d $(ECO_RTL) -p1 -s --no-backup-if-mismatch < eco/credit_reserve.patch

# the patched RTL and bench, and a design.json for sign-off that names them
# from the project's root; the copy keeps its own design.json, whose paths
# are relative to the copy
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SOURCE_IN := design.json $(sort $(shell find rtl tb sim model -type f -not -name '*.pyc')) \
	eco/credit_reserve.patch eco/bench.patch scripts/level_design.py $(GRADE_SETUP)

$(ECO_BUILD)/source.sha: STAMP_IN = $(ECO_SOURCE_IN)
$(ECO_BUILD)/source.sha: FORCE
	$(stamp)

eco-source: $(ECO_DESIGN)
$(ECO_DESIGN): $(ECO_BUILD)/source.sha
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb sim model design.json $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < eco/credit_reserve.patch
	patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < eco/bench.patch
	python3 scripts/level_design.py --tree $(ECO_SOURCE) $(if $(GRADE),--grade $(GRADE_SETUP)) $@

# synthesis of the patched RTL, for equivalence with the ECO's layout
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_SYNTH_IN := $(ECO_RTL_FILES) $(SETUP) flow/lib/kit.tcl flow/$(DESIGN)/synth.tcl flow/$(DESIGN)/abc.script

$(ECO_BUILD)/synth/inputs.sha: STAMP_IN = $(ECO_SYNTH_IN)
$(ECO_BUILD)/synth/inputs.sha: FORCE | $(ECO_DESIGN)
	$(stamp)

eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v
$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_BUILD)/synth/inputs.sha
	BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) $(ECO_BUILD)/synth/yosys.log -c flow/$(DESIGN)/synth.tcl

# the ECO's layout on the base's final database: the netlist and placement
# edit inside the routed-block stage, which repairs hold and routes, then
# the final stage as in the base
ECO_BASE := $(BUILD)/route/final.odb
ECO_STAGE_IN := $(ECO_BASE) eco/credit_reserve_cone.v $(SETUP) $(LIB) $(SDC) \
	flow/$(DESIGN)/eco_function.tcl $(ECO_TCL)
ECO_FINAL_IN := $(ECO_BUILD)/eco/$(DESIGN).odb $(SETUP) $(LIB) $(SDC) flow/$(DESIGN)/final.tcl \
	flow/$(DESIGN)/views.tcl

$(ECO_BUILD)/eco/inputs.sha: STAMP_IN = $(ECO_STAGE_IN)
$(ECO_BUILD)/eco/inputs.sha: FORCE | $(ECO_BASE)
	$(stamp)

$(ECO_BUILD)/final/inputs.sha: STAMP_IN = $(ECO_FINAL_IN)
$(ECO_BUILD)/final/inputs.sha: FORCE | $(ECO_BUILD)/eco/$(DESIGN).odb
	$(stamp)

$(ECO_BUILD)/eco/$(DESIGN).odb: $(ECO_BUILD)/eco/inputs.sha
	BUILD=$(ECO_BUILD) ECO_INPUT=$(ECO_BASE) ECO_EDIT=flow/$(DESIGN)/eco_function.tcl \
		flock $(MEMORY_LOCK) $(OPENROAD) $(ECO_BUILD)/eco/openroad.log flow/$(DESIGN)/eco.tcl

$(ECO_BUILD)/route/final.odb: $(ECO_BUILD)/final/inputs.sha
	mkdir -p $(@D)
	BUILD=$(ECO_BUILD) $(OPENROAD) $(ECO_BUILD)/final/openroad.log flow/$(DESIGN)/final.tcl

$(eval $(call handoff,$(ECO_BUILD)))

eco-layout: $(ECO_BUILD)/route/final.gds $(call views_of,$(ECO_BUILD))

# cells added, moved and resized against the base, and what the ECO must
# leave as it was
eco-cells: $(ECO_BUILD)/route/final.odb
	openroad -python -exit -no_splash scripts/eco_cells.py $(ECO_BASE) $<

# the project's own checks on the ECO's layout, then its sign-off
eco-signoff: eco-layout eco-synth
	status=0; \
	for check in $(PROJECT_CHECKS) $(REPORTS); do \
		$(MAKE) --no-print-directory $$check CHECK_BUILD=$(ECO_BUILD) CHECK_OUT=$(ECO_BUILD)/scripts || status=1; \
	done; \
	for check in eco-cells eco-signoff-run; do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

eco-signoff-run:
	flock $(RECORD_LOCK) signoff run signoff/$(LEVEL)_eco.toml -j $(THREADS) --record --out $(ECO_BUILD)/signoff/full

# metal-only revision: the same change on the spare cells of the base's
# final database, which must be the taped-out base whose base layers
# eco/hn_wdb.base.digest records; the all-layer revision's patched RTL and
# synthesis serve its sign-off
METAL_BUILD := build/$(LEVEL)_metal_eco
# the route's result follows the thread count, and this stage runs beside
# the ECO revision's
METAL_THREADS := 4
METAL_DIGEST := eco/$(LEVEL).base.digest
# the base's extraction, which the stage's hold repair on spare buffers reads
METAL_BASE_SPEF := $(BUILD)/final/$(DESIGN).spef
METAL_STAGE_IN := $(ECO_BASE) $(METAL_BASE_SPEF) $(METAL_DIGEST) scripts/base_digest.py eco/credit_reserve_spare_cone.v \
	$(SETUP) $(LIB) $(SDC) flow/lib/clocks.tcl flow/$(DESIGN)/eco_function.tcl flow/$(DESIGN)/metal_eco.tcl \
	flow/$(DESIGN)/metal_route.py flow/$(DESIGN)/metal_splice.py flow/$(DESIGN)/metal_check.py
# routes of the changed nets, each checked against the kept wires; a kept
# net in a violation with a routed one is routed again in the next pass
METAL_PASSES := 4
METAL_FINAL_IN := $(METAL_BUILD)/eco/$(DESIGN).odb $(SETUP) $(LIB) $(SDC) flow/$(DESIGN)/final.tcl \
	flow/$(DESIGN)/views.tcl

$(METAL_BUILD)/eco/inputs.sha: STAMP_IN = $(METAL_STAGE_IN)
$(METAL_BUILD)/eco/inputs.sha: FORCE | $(ECO_BASE)
	$(stamp)

$(METAL_BUILD)/final/inputs.sha: STAMP_IN = $(METAL_FINAL_IN)
$(METAL_BUILD)/final/inputs.sha: FORCE | $(METAL_BUILD)/eco/$(DESIGN).odb
	$(stamp)

$(METAL_BUILD)/eco/$(DESIGN).odb: $(METAL_BUILD)/eco/inputs.sha
	python3 scripts/base_digest.py $(ECO_BASE) --check $(METAL_DIGEST) > $(METAL_BUILD)/eco/digest.log 2>&1 || \
		{ cat $(METAL_BUILD)/eco/digest.log; exit 1; }
	cat $(METAL_BUILD)/eco/digest.log
	BUILD=$(METAL_BUILD) ECO_INPUT=$(ECO_BASE) BASE_SPEF=$(METAL_BASE_SPEF) ECO_CONE=eco/credit_reserve_spare_cone.v \
		openroad -exit -no_init -threads $(METAL_THREADS) -log $(METAL_BUILD)/eco/openroad.log flow/$(DESIGN)/metal_eco.tcl
	rm -f $(METAL_BUILD)/eco/reroute_nets.txt
	for pass in $$(seq 1 $(METAL_PASSES)); do \
		BUILD=$(METAL_BUILD) THREADS=$(METAL_THREADS) flock $(MEMORY_LOCK) \
			openroad -python -exit -no_splash -threads $(METAL_THREADS) flow/$(DESIGN)/metal_route.py > $(METAL_BUILD)/eco/route_$$pass.log 2>&1 || \
			{ tail -20 $(METAL_BUILD)/eco/route_$$pass.log; exit 1; }; \
		grep '^metal_route' $(METAL_BUILD)/eco/route_$$pass.log; \
		BUILD=$(METAL_BUILD) openroad -python -exit -no_splash flow/$(DESIGN)/metal_splice.py || exit 1; \
		BUILD=$(METAL_BUILD) PASS=$$pass openroad -python -exit -no_splash -threads $(METAL_THREADS) \
			flow/$(DESIGN)/metal_check.py > $(METAL_BUILD)/eco/check_$$pass.log 2>&1; status=$$?; \
		grep '^metal_check' $(METAL_BUILD)/eco/check_$$pass.log; \
		if [ $$status -eq 0 ]; then exit 0; fi; \
		if [ $$status -ne 3 ]; then tail -5 $(METAL_BUILD)/eco/check_$$pass.log; exit 1; fi; \
	done; \
	echo "metal stage: violations left after $(METAL_PASSES) passes"; exit 1

$(METAL_BUILD)/route/final.odb: $(METAL_BUILD)/final/inputs.sha
	mkdir -p $(@D)
	BUILD=$(METAL_BUILD) $(OPENROAD) $(METAL_BUILD)/final/openroad.log flow/$(DESIGN)/final.tcl

$(eval $(call handoff,$(METAL_BUILD)))

metal-layout: $(METAL_BUILD)/route/final.gds $(call views_of,$(METAL_BUILD))

# spares used, nets and layers changed, and no cell added, moved or resized
metal-cells: $(METAL_BUILD)/route/final.odb
	openroad -python -exit -no_splash scripts/metal_changes.py $(ECO_BASE) $<

metal-signoff: metal-layout eco-synth
	status=0; \
	for check in $(PROJECT_CHECKS) $(REPORTS); do \
		$(MAKE) --no-print-directory $$check CHECK_BUILD=$(METAL_BUILD) CHECK_OUT=$(METAL_BUILD)/scripts || status=1; \
	done; \
	for check in metal-cells metal-signoff-run; do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

metal-signoff-run:
	flock $(RECORD_LOCK) signoff run signoff/$(LEVEL)_metal_eco.toml -j $(THREADS) --record --out $(METAL_BUILD)/signoff/full

# the digest of a base whose metal-only revision is to be signed off; run
# once on the release's base, and committed
base-digest: $(ECO_BASE)
	python3 scripts/base_digest.py $< --write $(METAL_DIGEST) --run "$(DIGEST_RUN)"

# bench, coverage and mutants on the ECO revision
eco-front-end: eco-source
	signoff run signoff/$(LEVEL)_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff/front-end

# every base bench run on the base RTL and on the ECO RTL, with the field at
# its reset value, port traces compared cycle for cycle
eco-trace-compare: eco-rtl
	python3 scripts/trace_compare.py . $(ECO_RTL) --out $(ECO_BUILD)/trace

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final
