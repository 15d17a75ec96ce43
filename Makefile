THREADS ?= 4
PYTHON_EXE ?= python3
BUILD := build

include tools/tools.mk
include tools/grade.mk

# KIT
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT
VT_TAGS := L R SL

liberty = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export LIBS_SS := $(call liberty,SS)
export LIBS_TT := $(call liberty,TT)
export LIBS_FF := $(call liberty,FF)

# Fractional-drive cells crowd the pins, and only DFFHQN flops have a scan twin (SDFH), so synthesis and
# repair use neither. Scan flops, clock gates and latches come from the RTL or the scan script alone.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Inputs of a stage are held in a stamp file that changes only with their content, so a stage is redone
# when an input changes and never for a date alone.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(sort $(2)); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FLOW_LIB := $(wildcard flow/lib/*.tcl)

# The metal-programmable constant of release 1.3. The sources of releases 1.0 to 1.2 leave it out.
METAL_CELLS := rtl/cells/metal_constant.sv

.PHONY: ci ci-function ci-early ci-tests ci-eco ci-flow all tile top tile-synth tile-floorplan tile-global tile-place tile-cts tile-grt \
  tile-route tile-final tile-gds tile-views tile-chains tile-equivalence \
  top-synth top-floorplan top-global top-place top-cts top-grt top-route top-final top-gds top-views top-chains ci-flow clean-tile clean-top FORCE
FORCE:

all: tile top
tile: tile-gds tile-views
top: top-gds

# TILE
TILE := $(BUILD)/tile
TILE_SDC := constraints/rxdsp_tile.func.sdc
TILE_RTL = $(sort $(filter-out $(METAL_CELLS),$(wildcard rtl/cells/*.sv)) $(wildcard rtl/tile/*.sv))
export TILE_UTILIZATION ?= 0.60
export TILE_ASPECT ?= 0.77

# M5 strap pitch of tile and top, and the channel between tiles, which together make the tile pitch a
# multiple of the strap pitch, of the site and of the M5 track.
export STRAP_PITCH := 4.752
export STRIP_CHANNEL := 8.208

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-global: $(TILE)/global.odb
tile-place: $(TILE)/place.odb

$(TILE)/synth.stamp: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_SS) $(DONT_USE))

$(TILE)/synth.v: $(TILE)/synth.stamp
	@printf '%s\n' $(TILE_RTL) > $(TILE)/synth.files
	$(call run_synth,rxdsp_tile,$(TILE),$(TILE)/synth.files,$(TILE_SDC),$(LIBS_SS),)
	$(call run_reference,rxdsp_tile,$(TILE),$(TILE)/synth.files,$(LIBS_SS),)

$(TILE)/floorplan.stamp: $(TILE)/synth.v $(TILE_SDC) flow/tile/setup.tcl flow/tile/floorplan.tcl flow/tile/pdn.tcl $(FLOW_LIB) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TILE_UTILIZATION) $(TILE_ASPECT) $(STRAP_PITCH) $(STRIP_CHANNEL))

$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	$(call run_layout,flow/tile/floorplan.tcl,$(TILE)/floorplan.log,FLOW_NETLIST=$(TILE)/synth.v FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(TILE)/floorplan)

$(TILE)/global.stamp: $(TILE)/floorplan.odb $(TILE_SDC) flow/tile/setup.tcl flow/tile/global.tcl $(FLOW_LIB) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(TILE)/global.odb: $(TILE)/global.stamp
	$(call run_layout,flow/tile/global.tcl,$(TILE)/global.log,FLOW_DB=$(TILE)/floorplan.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(TILE)/global)

$(TILE)/place.stamp: $(TILE)/global.odb $(TILE_SDC) flow/tile/setup.tcl flow/tile/place.tcl flow/tile/report.tcl $(FLOW_LIB) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(TILE)/place.odb: $(TILE)/place.stamp
	$(call run_layout,flow/tile/place.tcl,$(TILE)/place.log,FLOW_DB=$(TILE)/global.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(TILE)/place)

# CLOCK TREE, ROUTING AND FILL
# Each stage starts from the database of the one before, so a change redoes only the stages after it.
TILE_STAGE_SCRIPTS := flow/tile/setup.tcl flow/tile/report.tcl $(FLOW_LIB)

tile-cts: $(TILE)/cts.odb
tile-grt: $(TILE)/grt.odb
tile-route: $(TILE)/route.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds

$(TILE)/cts.stamp: $(TILE)/place.odb $(TILE_SDC) flow/tile/cts.tcl $(TILE_STAGE_SCRIPTS) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_FF))

$(TILE)/cts.odb: $(TILE)/cts.stamp
	$(call run_layout,flow/tile/cts.tcl,$(TILE)/cts.log,FLOW_DB=$(TILE)/place.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(TILE)/cts)

$(TILE)/grt.stamp: $(TILE)/cts.odb $(TILE_SDC) flow/tile/grt.tcl $(TILE_STAGE_SCRIPTS) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_FF))

$(TILE)/grt.odb: $(TILE)/grt.stamp
	$(call run_layout,flow/tile/grt.tcl,$(TILE)/grt.log,FLOW_DB=$(TILE)/cts.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(TILE)/grt)

$(TILE)/route.stamp: $(TILE)/grt.odb $(TILE_SDC) flow/tile/route.tcl $(ROUTED_REPAIR_HOOK) $(TILE_STAGE_SCRIPTS) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_FF))

$(TILE)/route.odb: $(TILE)/route.stamp
	$(call run_layout,flow/tile/route.tcl,$(TILE)/route.log,FLOW_DB=$(TILE)/grt.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(TILE)/route)

$(TILE)/final.stamp: $(TILE)/route.odb $(TILE_SDC) flow/tile/final.tcl $(TILE_STAGE_SCRIPTS) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_FF))

$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v &: $(TILE)/final.stamp
	$(call run_layout,flow/tile/final.tcl,$(TILE)/final.log,FLOW_DB=$(TILE)/route.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(TILE)/final)

# GDS
# Streamed from the DEF with the platform's layer map. LEF paths are given in full, since the platform's
# technology file counts them from the DEF's folder.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

define stream_gds
@echo 'stream $(2)'
@klayout -zz -r flow/lib/stream.py -rd def_file=$(1) -rd out=$(2) -rd top=$(3) -rd tech=$(KLAYOUT_TECH) \
  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(4)" -rd cells="$(CELL_GDS)" -rd blocks="$(5)" > $(2:.gds=.stream.log) 2>&1 \
  || { tail -20 $(2:.gds=.stream.log); rm -f $(2); exit 1; }
endef

$(TILE)/gds.stamp: $(TILE)/final.def flow/lib/stream.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(CELL_GDS) $(KLAYOUT_TECH))

$(TILE)/final.gds: $(TILE)/gds.stamp
	$(call stream_gds,$(TILE)/final.def,$@,rxdsp_tile,,)

# VIEWS
# One session for each corner, so that each view holds its own corner's delays. The constraints leave out
# the clock's driver under TIMING_VIEW, since the model would count it into every arc.
TILE_VIEW_DIR := $(TILE)/views
export TILE_LEF := $(TILE_VIEW_DIR)/rxdsp_tile.lef
export TILE_LIB := $(TILE_VIEW_DIR)/rxdsp_tile_slow.lib
export TILE_LIB_FAST := $(TILE_VIEW_DIR)/rxdsp_tile_fast.lib
# The mean clock latency of the tile's registers at the slow corner, to which the top balances its tree.
export TILE_LATENCY := $(TILE_VIEW_DIR)/rxdsp_tile_slow.latency
TILE_VIEWS := $(TILE_LEF) $(foreach corner,slow typical fast,$(TILE_VIEW_DIR)/rxdsp_tile_$(corner).lib \
  $(TILE_VIEW_DIR)/rxdsp_tile_$(corner).latency)

tile-views: $(TILE_VIEWS)

$(TILE)/views.stamp: $(TILE)/final.odb $(TILE_SDC) flow/tile/views.tcl flow/lib/checks.tcl flow/lib/parasitics.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(TILE_VIEWS) &: $(TILE)/views.stamp
	@mkdir -p $(TILE_VIEW_DIR)
	$(call run_layout,flow/tile/views.tcl,$(TILE_VIEW_DIR)/slow.log,FLOW_DB=$(TILE)/final.odb FLOW_SDC=$(TILE_SDC) TIMING_VIEW=1 FLOW_CORNER=slow FLOW_LIBS="$(LIBS_SS)" FLOW_OUT=$(TILE_VIEW_DIR)/rxdsp_tile)
	$(call run_layout,flow/tile/views.tcl,$(TILE_VIEW_DIR)/typical.log,FLOW_DB=$(TILE)/final.odb FLOW_SDC=$(TILE_SDC) TIMING_VIEW=1 FLOW_CORNER=typical FLOW_LIBS="$(LIBS_TT)" FLOW_OUT=$(TILE_VIEW_DIR)/rxdsp_tile)
	$(call run_layout,flow/tile/views.tcl,$(TILE_VIEW_DIR)/fast.log,FLOW_DB=$(TILE)/final.odb FLOW_SDC=$(TILE_SDC) TIMING_VIEW=1 FLOW_CORNER=fast FLOW_LIBS="$(LIBS_FF)" FLOW_OUT=$(TILE_VIEW_DIR)/rxdsp_tile)

# Each chain traced from its scan input through the placed database and checked.
tile-chains: $(TILE)/place.odb
	$(call run_layout,flow/tile/chains.tcl,$(TILE)/chains.log,FLOW_DB=$(TILE)/place.odb FLOW_SDC=$(TILE_SDC))
	@grep '^Chain' $(TILE)/chains.log

# The placed netlist, scan chains included, against the RTL.
tile-equivalence: $(TILE)/place.odb
	$(call run_equivalence,$(TILE)/equivalence,rxdsp_tile,$(TILE)/place.v,$(TILE),$(LIBS_SS),clk_core)

clean-tile:
	rm -rf $(TILE)

# TOP
TOP := $(BUILD)/top
TOP_SDC := constraints/rxdsp_top.func.sdc
TOP_RTL = $(sort $(filter-out $(METAL_CELLS),$(wildcard rtl/cells/*.sv)) $(wildcard rtl/top/*.sv))

# The lanes and central units keep their own modules, so that the floorplan can place each by its name.
TOP_KEEP := top_lane top_ahb top_cdc top_regs top_standby

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global: $(TOP)/global.odb
top-place: $(TOP)/place.odb

$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(TILE_LIB) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_SS) $(DONT_USE) $(TOP_KEEP))

$(TOP)/synth.v: $(TOP)/synth.stamp
	@printf '%s\n' $(TOP_RTL) > $(TOP)/synth.files
	$(call run_synth,rxdsp_top,$(TOP),$(TOP)/synth.files,$(TOP_SDC),$(LIBS_SS) $(TILE_LIB),rxdsp_tile,$(TOP_KEEP))

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TOP_SDC) $(TILE_LEF) $(TILE_LIB) flow/top/setup.tcl flow/top/floorplan.tcl flow/top/pdn.tcl $(FLOW_LIB) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(STRAP_PITCH) $(STRIP_CHANNEL))

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_layout,flow/top/floorplan.tcl,$(TOP)/floorplan.log,FLOW_NETLIST=$(TOP)/synth.v FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(TOP)/floorplan)

$(TOP)/global.stamp: $(TOP)/floorplan.odb $(TOP_SDC) $(TILE_LIB) flow/top/setup.tcl flow/top/global.tcl $(FLOW_LIB) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(TOP)/global.odb: $(TOP)/global.stamp
	$(call run_layout,flow/top/global.tcl,$(TOP)/global.log,FLOW_DB=$(TOP)/floorplan.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(TOP)/global)

$(TOP)/place.stamp: $(TOP)/global.odb $(TOP_SDC) $(TILE_LIB) flow/top/setup.tcl flow/top/place.tcl flow/top/report.tcl $(FLOW_LIB) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run_layout,flow/top/place.tcl,$(TOP)/place.log,FLOW_DB=$(TOP)/global.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(TOP)/place)

# CLOCK TREE, ROUTING AND FILL
TOP_STAGE_SCRIPTS := flow/top/setup.tcl flow/top/report.tcl $(FLOW_LIB)

top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

$(TOP)/cts.stamp: $(TILE_LATENCY) $(TOP)/place.odb $(TOP_SDC) $(TILE_LIB) $(TILE_LIB_FAST) flow/top/cts.tcl $(TOP_STAGE_SCRIPTS) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_FF))

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call run_layout,flow/top/cts.tcl,$(TOP)/cts.log,FLOW_DB=$(TOP)/place.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(TOP)/cts)

$(TOP)/grt.stamp: $(TILE_LATENCY) $(TOP)/cts.odb $(TOP_SDC) $(TILE_LIB) $(TILE_LIB_FAST) flow/top/grt.tcl $(TOP_STAGE_SCRIPTS) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_FF))

$(TOP)/grt.odb: $(TOP)/grt.stamp
	$(call run_layout,flow/top/grt.tcl,$(TOP)/grt.log,FLOW_DB=$(TOP)/cts.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(TOP)/grt)

$(TOP)/route.stamp: $(TILE_LATENCY) $(TOP)/grt.odb $(TOP_SDC) $(TILE_LIB) $(TILE_LIB_FAST) flow/top/route.tcl $(ROUTED_REPAIR_HOOK) $(TOP_STAGE_SCRIPTS) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_FF))

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call run_layout,flow/top/route.tcl,$(TOP)/route.log,FLOW_DB=$(TOP)/grt.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(TOP)/route)

$(TOP)/final.stamp: $(TILE_LATENCY) $(TOP)/route.odb $(TOP_SDC) $(TILE_LIB) $(TILE_LIB_FAST) flow/top/final.tcl $(TOP_STAGE_SCRIPTS) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_FF))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/final.stamp
	$(call run_layout,flow/top/final.tcl,$(TOP)/final.log,FLOW_DB=$(TOP)/route.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(TOP)/final)

# The tiles take their own routed GDS in place of their abstract.
$(TOP)/gds.stamp: $(TOP)/final.def $(TILE)/final.gds $(TILE_LEF) flow/lib/stream.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(CELL_GDS) $(KLAYOUT_TECH))

$(TOP)/final.gds: $(TOP)/gds.stamp
	$(call stream_gds,$(TOP)/final.def,$@,rxdsp_top,$(TILE_LEF),$(TILE)/final.gds)

# VIEWS
# The top's own views for the chip, one session for each corner with the tile's view of that corner, from
# the constraints without the clocks' driver.
TOP_VIEW_DIR := $(TOP)/views
TOP_VIEWS := $(TOP_VIEW_DIR)/rxdsp_top.lef $(foreach corner,slow typical fast,$(TOP_VIEW_DIR)/rxdsp_top_$(corner).lib)

top-views: $(TOP_VIEWS)

$(TOP)/views.stamp: $(TOP)/final.odb $(TOP_SDC) $(TILE_VIEWS) flow/top/views.tcl flow/lib/checks.tcl flow/lib/parasitics.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(TOP_VIEWS) &: $(TOP)/views.stamp
	@mkdir -p $(TOP_VIEW_DIR)
	$(call run_layout,flow/top/views.tcl,$(TOP_VIEW_DIR)/slow.log,FLOW_DB=$(TOP)/final.odb FLOW_SDC=$(TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=slow FLOW_LIBS="$(LIBS_SS) $(TILE_LIB)" FLOW_OUT=$(TOP_VIEW_DIR)/rxdsp_top)
	$(call run_layout,flow/top/views.tcl,$(TOP_VIEW_DIR)/typical.log,FLOW_DB=$(TOP)/final.odb FLOW_SDC=$(TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=typical FLOW_LIBS="$(LIBS_TT) $(TILE_VIEW_DIR)/rxdsp_tile_typical.lib" FLOW_OUT=$(TOP_VIEW_DIR)/rxdsp_top)
	$(call run_layout,flow/top/views.tcl,$(TOP_VIEW_DIR)/fast.log,FLOW_DB=$(TOP)/final.odb FLOW_SDC=$(TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=fast FLOW_LIBS="$(LIBS_FF) $(TILE_LIB_FAST)" FLOW_OUT=$(TOP_VIEW_DIR)/rxdsp_top)

top-chains: $(TOP)/place.odb
	$(call run_layout,flow/top/chains.tcl,$(TOP)/chains.log,FLOW_DB=$(TOP)/place.odb FLOW_SDC=$(TOP_SDC))
	@grep '^Chain' $(TOP)/chains.log

clean-top:
	rm -rf $(TOP)

# CI
# The tile through global placement and scan stitching, held to its constraints, macros and supplies, and
# its netlist proved equal to the RTL.
CI := $(BUILD)/ci

ci-flow: $(TILE)/global.odb
	$(call run_layout,flow/tile/check.tcl,$(TILE)/check.log,FLOW_DB=$(TILE)/global.odb FLOW_SDC=$(TILE_SDC))
	$(call run_equivalence,$(CI)/equivalence,rxdsp_tile,$(TILE)/global.v,$(TILE),$(LIBS_SS),clk_core)

# SIGN-OFF IN CI
# Function checks of both levels, early checks of each placed level, and the project's own tests. Each
# sign-off run has a folder of its own, since a run empties its folder.
SIGNOFF_CI := $(BUILD)/signoff-ci

ci-function:
	signoff run signoff/rxdsp_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/tile-function
	signoff run signoff/rxdsp_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/top-function

ci-early: tile-place top-place
	signoff run signoff/rxdsp_tile.toml --early $(TILE)/place.def --out $(SIGNOFF_CI)/tile-early
	signoff run signoff/rxdsp_top.toml --early $(TOP)/place.def --out $(SIGNOFF_CI)/top-early

ci-tests: tile-place top-place grade-tile-place release-1-3-tile-place
	python3 -m pytest -q model tests

# The ECO's configuration on the patched copy of the sources: the lock, the design and its testbench.
ci-eco: eco-sources
	signoff run signoff/rxdsp_top_eco.toml --only lock,design,bench --out $(SIGNOFF_CI)/eco-function

ci: ci-function ci-flow ci-early ci-tests ci-eco ci-grade ci-release-1-3 ci-release-1-4

# PICTURES
# The committed pictures in doc/images are made by this target from the routed DEF.
pictures: tile-final top-final
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="" PICTURE_DEF=$(TILE)/final.def PICTURE_RESOLUTION=0.12 \
	  PICTURE_OUT=doc/images/rxdsp_tile.png openroad -no_init -exit scripts/layout_picture.tcl > $(TILE)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TILE_LEF)" PICTURE_DEF=$(TOP)/final.def PICTURE_RESOLUTION=0.6 \
	  PICTURE_OUT=doc/images/rxdsp_top.png openroad -no_init -exit scripts/layout_picture.tcl > $(TOP)/picture.log 2>&1

# OWN CHECKS
# Scan shift through every chain of the placed tile and top, and the reset check of the RTL in four states.
OWN_CHECKS := $(BUILD)/ownchecks

.PHONY: scan-shift xstate

run_scan_shift = python3 scripts/scan_shift.py --simulator '$(CHECK_SIMULATION)' --out $(OWN_CHECKS)/scan
run_xstate = python3 scripts/xstate_reset.py --simulator '$(CHECK_SIMULATION)' --out $(OWN_CHECKS)/xstate

scan-shift: tile-place top-place
	$(run_scan_shift)

xstate:
	$(run_xstate)

# Flat timing of the top with its sixteen tiles, the standby-to-full-load power ratio from the workload, and
# the figures of each level, all on the routed layouts with parasitics extracted from them.
ROUTED_CHECKS := $(BUILD)/ownchecks2

.PHONY: flat-timing idle-power level-report

run_flat_timing = python3 scripts/flat_timing.py --out $(ROUTED_CHECKS)/flat_timing --sessions $(THREADS)
run_idle_power = python3 scripts/idle_power.py --simulator '$(CHECK_SIMULATION)' --out $(ROUTED_CHECKS)/idle_power \
  --sessions $(THREADS)
run_level_report = python3 scripts/level_report.py --out $(ROUTED_CHECKS)/level_report --sessions $(THREADS)

flat-timing: tile-final top-final
	$(run_flat_timing)

idle-power: tile-final top-final
	$(run_idle_power)

level-report: tile-final top-final
	$(run_level_report)

# BENCHES AT OTHER CORE PERIODS
# The tile and top benches, and the gate-level runs of the synthesized and routed netlists of releases 1.0
# and 1.1, at the shortest, a middle and the longest core period of the faster speed grade, with the fabric
# clock at 2.5 ns. Each runs from a copy of its sign-off configuration that differs only in clk_core's
# period, so the configurations in signoff/ stay at 889 ps. The four-state reset check runs at each period
# too.
.PHONY: bench-periods

PERIODS := 0.800 0.845 0.889
PERIOD_RUNS := $(BUILD)/periods
PERIOD_CONFIGS := signoff/rxdsp_tile.toml signoff/rxdsp_top.toml signoff/rxdsp_top_eco.toml

bench-periods: $(TILE)/final.def $(TOP)/final.def eco eco-sources
	python3 scripts/period_configs.py --out $(PERIOD_RUNS) --periods "$(PERIODS)" $(PERIOD_CONFIGS)
	@for config in $(basename $(notdir $(PERIOD_CONFIGS))); do \
	  for period in $(subst .,_,$(PERIODS)); do \
	    echo "signoff run $(PERIOD_RUNS)/$${config}_$$period.toml --only bench,gatesim"; \
	    signoff run $(PERIOD_RUNS)/$${config}_$$period.toml --only bench,gatesim \
	      --out $(PERIOD_RUNS)/$${config}_$$period > $(PERIOD_RUNS)/$${config}_$$period.log 2>&1; \
	    tail -1 $(PERIOD_RUNS)/$${config}_$$period.log; \
	  done; \
	done
	@for period in $(PERIODS); do \
	  python3 scripts/xstate_reset.py --simulator '$(CHECK_SIMULATION)' --period-ns $$period \
	    --out $(PERIOD_RUNS)/xstate_$$period > $(PERIOD_RUNS)/xstate_$$period.log 2>&1; \
	  python3 scripts/xstate_reset.py --simulator '$(CHECK_SIMULATION)' --levels top --source-root $(ECO_SRC) \
	    --period-ns $$period --out $(PERIOD_RUNS)/xstate_eco_$$period > $(PERIOD_RUNS)/xstate_eco_$$period.log 2>&1; \
	  echo "four-state reset check at $$period ns: 1.0 $$(tail -1 $(PERIOD_RUNS)/xstate_$$period.log), 1.1 top $$(tail -1 $(PERIOD_RUNS)/xstate_eco_$$period.log)"; \
	done
	@! grep -L 'SIGNOFF PARTIAL' $(PERIOD_RUNS)/rxdsp_*.log | grep . || { echo 'bench-periods: a run did not pass'; exit 1; }
	@! grep -L 'XSTATE PASS' $(PERIOD_RUNS)/xstate_*.log | grep . || { echo 'bench-periods: a four-state run did not pass'; exit 1; }

# Release 1.1's layouts at the speed grade's core clock, with the failing paths by class.
.PHONY: grade-timing
GRADE_PERIOD ?= 800

grade-timing: eco tile-final
	python3 scripts/grade_timing.py --build $(ECO) --out $(BUILD)/grade_timing --period $(GRADE_PERIOD) --sessions $(THREADS)

# SIGN-OFF
# Each tile is signed off before its top, since the top's levels check reads the tile's run. The hand-offs
# come before the reports, whose copies change the working tree that a manifest describes.
.PHONY: signoff handoff handoff-1-0

# SIGNOFF_FLAGS=--release applies the release bars. make signoff rebuilds the layouts of every release, holds
# each final DEF to the SHA-256 of its released layout, and signs off the newest release, 1.4, at both levels
# with its equivalence, own checks, hand-off and reports. make signoff-all signs off every release, each with
# its own checks and hand-off. The own checks of releases 1.0 and 1.1 run side by side, each with
# CHECK_THREADS sessions, and the grade's after them: the flat timing sessions of three tops at once took
# more memory than the machine has, and the kernel ended the grade's.
SIGNOFF_FLAGS ?=
CHECK_THREADS ?= 4
RELEASED_LAYOUTS := runs/released_layouts.sha256

.PHONY: signoff-all layouts-released

layouts-released: tile top eco grade release-1-3 release-1-4
	python3 scripts/compare_layouts.py --released $(RELEASED_LAYOUTS)

signoff: layouts-released
	$(MAKE) signoff-1-4

signoff-all: layouts-released
	signoff run signoff/rxdsp_tile.toml $(SIGNOFF_FLAGS)
	signoff run signoff/rxdsp_top.toml $(SIGNOFF_FLAGS)
	signoff run signoff/rxdsp_top_eco.toml $(SIGNOFF_FLAGS)
	signoff run signoff/rxdsp_tile_1250.toml $(SIGNOFF_FLAGS)
	signoff run signoff/rxdsp_top_1250.toml $(SIGNOFF_FLAGS)
	$(MAKE) grade-equivalence
	$(MAKE) -j2 own-checks-run eco-checks-run THREADS=$(CHECK_THREADS)
	$(MAKE) grade-checks-run THREADS=$(CHECK_THREADS)
	$(MAKE) handoff handoff-1-2
	$(MAKE) signoff-1-3 PUBLISH_LATER=1
	$(MAKE) signoff-1-4 PUBLISH_LATER=1
	$(publish_reports)
	$(MAKE) publish-1-3 publish-1-4

# The own checks of each top in order, with no prerequisites, so that make signoff runs both tops' checks
# side by side once every layout is built, and no stage is looked at twice at once.
.PHONY: own-checks-run eco-checks-run

own-checks-run:
	$(run_scan_shift)
	$(run_xstate)
	$(run_flat_timing)
	$(run_level_report)
	$(run_idle_power)

eco-checks-run:
	$(run_eco_scan_shift)
	$(run_eco_xstate)
	$(run_eco_flat_timing)
	$(run_eco_level_report)
	$(run_eco_idle_power)

# The top's IR feed points at the plan's power-bump array, from the M9 straps of the routed top. The file
# is committed, since the sign-off configuration includes it.
.PHONY: bump-sources

bump-sources: top-final
	python3 scripts/bump_sources.py --def $(TOP)/final.def --out signoff/rxdsp_top.bumps.toml

# HAND-OFF VIEWS
# Database, GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of each mode for both levels, with a
# manifest of their checksums.
HANDOFF := $(BUILD)/handoff

# make handoff gathers the current release, 1.1, whose top is the ECO's (see below).
handoff-1-0: $(TILE)/final.odb $(TILE)/final.v $(TILE)/final.gds $(TILE_VIEWS) \
  $(TOP)/final.odb $(TOP)/final.v $(TOP)/final.gds $(TOP_VIEWS)
	python3 scripts/handoff.py --out $(BUILD)/handoff_1_0 --work $(BUILD)/handoff_1_0_extraction \
	  --sessions $(THREADS) --release 1.0

# REPORTS
# The DFE loop slack of every tile and the idle power ratio, as the own checks wrote them, copied into runs/.
.PHONY: reports

REPORTS := runs/reports

# The reports of the current release come from the changed top, and those of release 1.0 stay beside them.
define publish_reports
@mkdir -p $(REPORTS)/release_1_0 $(REPORTS)/release_1_2
cp $(ECO_CHECKS)/flat_timing/dfe_loop.txt $(REPORTS)/dfe_loop_slack.txt
cp $(ECO_CHECKS)/idle_power/idle_ratio.txt $(REPORTS)/idle_power_ratio.txt
cp $(ROUTED_CHECKS)/flat_timing/dfe_loop.txt $(REPORTS)/release_1_0/dfe_loop_slack.txt
cp $(ROUTED_CHECKS)/idle_power/idle_ratio.txt $(REPORTS)/release_1_0/idle_power_ratio.txt
cp $(GRADE_CHECKS)/flat_timing/dfe_loop.txt $(REPORTS)/release_1_2/dfe_loop_slack.txt
cp $(GRADE_CHECKS)/idle_power/idle_ratio.txt $(REPORTS)/release_1_2/idle_power_ratio.txt
endef

reports: flat-timing idle-power eco-flat-timing eco-idle-power grade-flat-timing grade-idle-power
	$(publish_reports)

# ECO: RELEASE 1.1
# The lane freeze and the revision, as a patch on a copy of the 1.0 sources and a scripted stage on the 1.0
# routed top. The 1.0 sources and scripts are left as they are, so the stages above still build 1.0.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/lane_freeze_rtl.patch eco/lane_freeze_bench.patch
ECO_COPIED = $(sort $(TOP_RTL) $(TILE_RTL) $(wildcard tb/*.sv))

.PHONY: eco-sources eco-synth eco eco-gds

eco-sources: $(ECO_SRC)/stamp

$(ECO_SRC)/inputs.stamp: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(ECO_SRC)/stamp: $(ECO_SRC)/inputs.stamp
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	@cp $< $@

ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

eco-synth: $(ECO)/synth/synth.v

$(ECO)/synth/synth.stamp: $(TOP_SDC) $(TILE_LIB) tools/synth.tcl tools/tools.mk FORCE | $(ECO_SRC)/stamp
	$(call stamp,$@,$(filter-out FORCE,$^) $(ECO_TOP_RTL),$(LIBS_SS) $(DONT_USE) $(TOP_KEEP))

$(ECO)/synth/synth.v: $(ECO)/synth/synth.stamp
	@printf '%s\n' $(ECO_TOP_RTL) > $(ECO)/synth/synth.files
	$(call run_synth,rxdsp_top,$(ECO)/synth,$(ECO)/synth/synth.files,$(TOP_SDC),$(LIBS_SS) $(TILE_LIB),rxdsp_tile,$(TOP_KEEP))

# The changed cones as edits of the 1.0 routed database, found by comparing both synthesized netlists.
ECO_TOP := $(ECO)/top

$(ECO)/patch.stamp: $(TOP)/synth.v $(ECO)/synth/synth.v $(TOP)/final.v $(TILE_LEF) scripts/eco_patch.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(CELL_LEFS) $(LIBS_SS))

$(ECO)/patch.tcl: $(ECO)/patch.stamp
	python3 scripts/eco_patch.py --frozen $(TOP)/synth.v --changed $(ECO)/synth/synth.v --layout $(TOP)/final.v \
	  --lef $(CELL_LEFS) $(TILE_LEF) --liberty $(LIBS_SS) --out $@ --endpoints $(ECO)/endpoints.txt

# The patch on the 1.0 routed top: new and changed cones placed among the locked start cells, dead cells
# removed, the touched nets routed again.
$(ECO_TOP)/patch.stamp: $(TOP)/final.odb $(ECO)/patch.tcl $(TOP_SDC) $(TILE_LIB) $(TILE_LIB_FAST) flow/top/eco.tcl $(TOP_STAGE_SCRIPTS) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_FF))

$(ECO_TOP)/patch.odb: $(ECO_TOP)/patch.stamp
	$(call run_layout,flow/top/eco.tcl,$(ECO_TOP)/patch.log,FLOW_DB=$(TOP)/final.odb FLOW_SDC=$(TOP_SDC) ECO_PATCH=$(ECO)/patch.tcl FLOW_OUT=$(ECO_TOP)/patch)

# Repair of the changed paths, fill and the results.
$(ECO_TOP)/final.stamp: $(ECO_TOP)/patch.odb $(TOP_SDC) $(TILE_LIB) $(TILE_LIB_FAST) flow/top/eco_final.tcl $(TOP_STAGE_SCRIPTS) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_FF))

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v &: $(ECO_TOP)/final.stamp
	$(call run_layout,flow/top/eco_final.tcl,$(ECO_TOP)/final.log,FLOW_DB=$(ECO_TOP)/patch.odb FLOW_SDC=$(TOP_SDC) ECO_START_CELLS=$(ECO_TOP)/patch.start_cells FLOW_OUT=$(ECO_TOP)/final)

$(ECO_TOP)/gds.stamp: $(ECO_TOP)/final.def $(TILE)/final.gds $(TILE_LEF) flow/lib/stream.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(CELL_GDS) $(KLAYOUT_TECH))

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.stamp
	$(call stream_gds,$(ECO_TOP)/final.def,$@,rxdsp_top,$(TILE_LEF),$(TILE)/final.gds)

# The own checks take a folder that holds tile/ and top/, so the changed top's folder gets the tile beside it.
$(ECO)/tile:
	ln -sfn ../tile $@

eco: $(ECO_TOP)/final.gds $(ECO)/tile
eco-gds: $(ECO_TOP)/final.gds

# OWN CHECKS OF THE CHANGED TOP
# The same checks on the ECO's routed top with the 1.0 tile, and on the patched RTL.
ECO_CHECKS := $(BUILD)/ownchecks_eco

.PHONY: eco-scan-shift eco-xstate eco-flat-timing eco-idle-power eco-level-report eco-checks

run_eco_scan_shift = python3 scripts/scan_shift.py --simulator '$(CHECK_SIMULATION)' --levels top \
  --top-netlist $(ECO_TOP)/final.v --out $(ECO_CHECKS)/scan
run_eco_xstate = python3 scripts/xstate_reset.py --simulator '$(CHECK_SIMULATION)' --levels top \
  --source-root $(ECO_SRC) --out $(ECO_CHECKS)/xstate
run_eco_flat_timing = python3 scripts/flat_timing.py --build $(ECO) --out $(ECO_CHECKS)/flat_timing --sessions $(THREADS)
run_eco_idle_power = python3 scripts/idle_power.py --simulator '$(CHECK_SIMULATION)' --build $(ECO) \
  --design designs/rxdsp_top_eco.json --out $(ECO_CHECKS)/idle_power --sessions $(THREADS)
run_eco_level_report = python3 scripts/level_report.py --build $(ECO) --out $(ECO_CHECKS)/level_report \
  --sessions $(THREADS)

eco-scan-shift: eco tile-place
	$(run_eco_scan_shift)

eco-xstate: eco-sources
	$(run_eco_xstate)

eco-flat-timing: eco tile-final
	$(run_eco_flat_timing)

eco-idle-power: eco tile-final eco-sources
	$(run_eco_idle_power)

eco-level-report: eco tile-final
	$(run_eco_level_report)

eco-checks: eco-scan-shift eco-xstate eco-flat-timing eco-level-report eco-idle-power

# The frozen table of the ECO's sign-off configuration, with the cells that the ECO removed. It is
# committed, since the configuration includes it.
.PHONY: eco-frozen

eco-frozen: eco
	python3 scripts/eco_frozen.py --removed $(ECO_TOP)/final.removed --start $(TOP)/final.def \
	  --out signoff/rxdsp_top_eco.frozen.toml

# VIEWS AND HAND-OFF OF RELEASE 1.1
# The changed top's own views, one session for each corner as for 1.0, and the hand-off of the tile with the
# changed top.
ECO_VIEW_DIR := $(ECO_TOP)/views
ECO_VIEWS := $(ECO_VIEW_DIR)/rxdsp_top.lef $(foreach corner,slow typical fast,$(ECO_VIEW_DIR)/rxdsp_top_$(corner).lib)

.PHONY: eco-views

eco-views: $(ECO_VIEWS)

$(ECO_TOP)/views.stamp: $(ECO_TOP)/final.odb $(TOP_SDC) $(TILE_VIEWS) flow/top/views.tcl flow/lib/checks.tcl flow/lib/parasitics.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(ECO_VIEWS) &: $(ECO_TOP)/views.stamp
	@mkdir -p $(ECO_VIEW_DIR)
	$(call run_layout,flow/top/views.tcl,$(ECO_VIEW_DIR)/slow.log,FLOW_DB=$(ECO_TOP)/final.odb FLOW_SDC=$(TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=slow FLOW_LIBS="$(LIBS_SS) $(TILE_LIB)" FLOW_OUT=$(ECO_VIEW_DIR)/rxdsp_top)
	$(call run_layout,flow/top/views.tcl,$(ECO_VIEW_DIR)/typical.log,FLOW_DB=$(ECO_TOP)/final.odb FLOW_SDC=$(TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=typical FLOW_LIBS="$(LIBS_TT) $(TILE_VIEW_DIR)/rxdsp_tile_typical.lib" FLOW_OUT=$(ECO_VIEW_DIR)/rxdsp_top)
	$(call run_layout,flow/top/views.tcl,$(ECO_VIEW_DIR)/fast.log,FLOW_DB=$(ECO_TOP)/final.odb FLOW_SDC=$(TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=fast FLOW_LIBS="$(LIBS_FF) $(TILE_LIB_FAST)" FLOW_OUT=$(ECO_VIEW_DIR)/rxdsp_top)

handoff: eco $(ECO_VIEWS) $(TILE)/final.odb $(TILE)/final.v $(TILE)/final.gds $(TILE_VIEWS)
	python3 scripts/handoff.py --build $(ECO) --out $(HANDOFF) --work $(BUILD)/handoff_extraction \
	  --sessions $(THREADS) --release 1.1

# Pictures of the changed top: the whole layout, and a map of the cells that the ECO added (red) and
# removed (blue) over the tiles.
.PHONY: eco-pictures

eco-pictures: eco
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TILE_LEF)" PICTURE_DEF=$(ECO_TOP)/final.def PICTURE_RESOLUTION=0.6 \
	  PICTURE_OUT=doc/images/rxdsp_top_1_1.png openroad -no_init -exit scripts/layout_picture.tcl > $(ECO_TOP)/picture.log 2>&1
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO_TOP)/final.def --tile-lef $(TILE_LEF) \
	  --changes $(ECO_TOP)/final.changes --out doc/images/rxdsp_top_1_1_changes.png

# RELEASE 1.2: THE 1.25 GHZ SPEED GRADE
# Release 1.1's function with clk_core at 800 ps. Both levels are built afresh from synthesis at the grade's
# period on the released outlines, pins and grid, in build/grade, from the grade's own constraints. The top's
# sources are a copy of 1.1's with the grade's own patches after the ECO's. Stages whose settings match 1.1's
# run 1.1's scripts, and the grade's own scripts stand in flow/grade.
GRADE := $(BUILD)/grade
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(ECO_PATCHES) eco/grade_standby_rtl.patch
GRADE_TILE := $(GRADE)/tile
GRADE_TOP := $(GRADE)/top
GRADE_TILE_SDC := constraints/rxdsp_tile_1250.func.sdc
GRADE_TOP_SDC := constraints/rxdsp_top_1250.func.sdc

.PHONY: grade grade-sources grade-tile grade-top grade-tile-place grade-top-place grade-tile-views grade-ci-flow \
  grade-checks grade-pictures

grade: grade-tile grade-top
grade-sources: $(GRADE_SRC)/stamp

$(GRADE_SRC)/inputs.stamp: $(ECO_COPIED) $(GRADE_PATCHES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(GRADE_SRC)/stamp: $(GRADE_SRC)/inputs.stamp
	@rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	@mkdir -p $(GRADE_SRC)
	@cp -r --parents $(ECO_COPIED) $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do patch -s -d $(GRADE_SRC) -p1 < $$patch || exit 1; done
	@cp $< $@

GRADE_TOP_RTL = $(addprefix $(GRADE_SRC)/,$(TOP_RTL))

# GRADE TILE
# The tile's RTL is 1.0's, synthesized at the grade's period.
GRADE_TILE_STAGES := flow/tile/setup.tcl flow/tile/report.tcl $(FLOW_LIB)

$(GRADE_TILE)/synth.stamp: $(TILE_RTL) $(GRADE_TILE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_SS) $(DONT_USE))

$(GRADE_TILE)/synth.v: $(GRADE_TILE)/synth.stamp
	@printf '%s\n' $(TILE_RTL) > $(GRADE_TILE)/synth.files
	$(call run_synth,rxdsp_tile,$(GRADE_TILE),$(GRADE_TILE)/synth.files,$(GRADE_TILE_SDC),$(LIBS_SS),)
	$(call run_reference,rxdsp_tile,$(GRADE_TILE),$(GRADE_TILE)/synth.files,$(LIBS_SS),)

$(GRADE_TILE)/floorplan.stamp: $(GRADE_TILE)/synth.v $(GRADE_TILE_SDC) flow/grade/tile/floorplan.tcl flow/tile/pdn.tcl $(GRADE_TILE_STAGES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(STRAP_PITCH) $(STRIP_CHANNEL))

$(GRADE_TILE)/floorplan.odb: $(GRADE_TILE)/floorplan.stamp
	$(call run_layout,flow/grade/tile/floorplan.tcl,$(GRADE_TILE)/floorplan.log,FLOW_NETLIST=$(GRADE_TILE)/synth.v FLOW_SDC=$(GRADE_TILE_SDC) FLOW_OUT=$(GRADE_TILE)/floorplan)

$(GRADE_TILE)/global.stamp: $(GRADE_TILE)/floorplan.odb $(GRADE_TILE_SDC) flow/grade/tile/global.tcl $(GRADE_TILE_STAGES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(GRADE_TILE)/global.odb: $(GRADE_TILE)/global.stamp
	$(call run_layout,flow/grade/tile/global.tcl,$(GRADE_TILE)/global.log,FLOW_DB=$(GRADE_TILE)/floorplan.odb FLOW_SDC=$(GRADE_TILE_SDC) FLOW_OUT=$(GRADE_TILE)/global)

# Placement, clock tree, global and detailed routing and fill run 1.0's scripts, each stage from the database
# of the one before. The grade's scripted ECO stage repairs the last misses on the routed database ahead of
# the fill. Arguments: stage, script, stage before, more inputs, more results.
define grade_tile_stage
$(GRADE_TILE)/$(1).stamp: $(GRADE_TILE)/$(3).odb $(GRADE_TILE_SDC) $(2) $(4) $(GRADE_TILE_STAGES) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(LIBS_FF))

$(GRADE_TILE)/$(1).odb $(5): $(GRADE_TILE)/$(1).stamp
	$$(call run_layout,$(2),$(GRADE_TILE)/$(1).log,FLOW_DB=$(GRADE_TILE)/$(3).odb FLOW_SDC=$(GRADE_TILE_SDC) FLOW_OUT=$(GRADE_TILE)/$(1))
endef

$(eval $(call grade_tile_stage,place,flow/tile/place.tcl,global,,))
$(eval $(call grade_tile_stage,cts,flow/tile/cts.tcl,place,,))
$(eval $(call grade_tile_stage,grt,flow/tile/grt.tcl,cts,,))
$(eval $(call grade_tile_stage,route,flow/tile/route.tcl,grt,$(ROUTED_REPAIR_HOOK),))
$(eval $(call grade_tile_stage,eco,flow/grade/tile/eco.tcl,route,,))
$(eval $(call grade_tile_stage,final,flow/tile/final.tcl,eco,,$(GRADE_TILE)/final.def $(GRADE_TILE)/final.v &))

grade-tile-place: $(GRADE_TILE)/place.odb

$(GRADE_TILE)/gds.stamp: $(GRADE_TILE)/final.def flow/lib/stream.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(CELL_GDS) $(KLAYOUT_TECH))

$(GRADE_TILE)/final.gds: $(GRADE_TILE)/gds.stamp
	$(call stream_gds,$(GRADE_TILE)/final.def,$@,rxdsp_tile,,)

# Views of the grade's tile, one session for each corner as for 1.0's.
GRADE_TILE_VIEW_DIR := $(GRADE_TILE)/views
GRADE_TILE_VIEWS := $(GRADE_TILE_VIEW_DIR)/rxdsp_tile.lef $(foreach corner,slow typical fast, \
  $(GRADE_TILE_VIEW_DIR)/rxdsp_tile_$(corner).lib $(GRADE_TILE_VIEW_DIR)/rxdsp_tile_$(corner).latency)
GRADE_TILE_LIB := $(GRADE_TILE_VIEW_DIR)/rxdsp_tile_slow.lib
GRADE_TILE_LIB_FAST := $(GRADE_TILE_VIEW_DIR)/rxdsp_tile_fast.lib

$(GRADE_TILE)/views.stamp: $(GRADE_TILE)/final.odb $(GRADE_TILE_SDC) flow/tile/views.tcl flow/lib/checks.tcl flow/lib/parasitics.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(GRADE_TILE_VIEWS) &: $(GRADE_TILE)/views.stamp
	@mkdir -p $(GRADE_TILE_VIEW_DIR)
	$(call run_layout,flow/tile/views.tcl,$(GRADE_TILE_VIEW_DIR)/slow.log,FLOW_DB=$(GRADE_TILE)/final.odb FLOW_SDC=$(GRADE_TILE_SDC) TIMING_VIEW=1 FLOW_CORNER=slow FLOW_LIBS="$(LIBS_SS)" FLOW_OUT=$(GRADE_TILE_VIEW_DIR)/rxdsp_tile)
	$(call run_layout,flow/tile/views.tcl,$(GRADE_TILE_VIEW_DIR)/typical.log,FLOW_DB=$(GRADE_TILE)/final.odb FLOW_SDC=$(GRADE_TILE_SDC) TIMING_VIEW=1 FLOW_CORNER=typical FLOW_LIBS="$(LIBS_TT)" FLOW_OUT=$(GRADE_TILE_VIEW_DIR)/rxdsp_tile)
	$(call run_layout,flow/tile/views.tcl,$(GRADE_TILE_VIEW_DIR)/fast.log,FLOW_DB=$(GRADE_TILE)/final.odb FLOW_SDC=$(GRADE_TILE_SDC) TIMING_VIEW=1 FLOW_CORNER=fast FLOW_LIBS="$(LIBS_FF)" FLOW_OUT=$(GRADE_TILE_VIEW_DIR)/rxdsp_tile)

grade-tile-views: $(GRADE_TILE_VIEWS)
grade-tile: $(GRADE_TILE)/final.gds $(GRADE_TILE_VIEWS)

# The grade tile through global placement and scan stitching, held to its constraints, macros and supplies,
# and its netlist proved equal to the RTL.
grade-ci-flow: $(GRADE_TILE)/global.odb
	$(call run_layout,flow/tile/check.tcl,$(GRADE_TILE)/check.log,FLOW_DB=$(GRADE_TILE)/global.odb FLOW_SDC=$(GRADE_TILE_SDC))
	$(call run_equivalence,$(CI)/grade_equivalence,rxdsp_tile,$(GRADE_TILE)/global.v,$(GRADE_TILE),$(LIBS_SS),clk_core)

# GRADE TOP
# The top's scripts read the tile's views from the environment, so each stage names the grade tile's.
GRADE_TILE_ENV := TILE_LEF=$(GRADE_TILE_VIEW_DIR)/rxdsp_tile.lef TILE_LIB=$(GRADE_TILE_LIB) \
  TILE_LIB_FAST=$(GRADE_TILE_LIB_FAST) TILE_LATENCY=$(GRADE_TILE_VIEW_DIR)/rxdsp_tile_slow.latency

$(GRADE_TOP)/synth.stamp: $(GRADE_TILE_LIB) $(GRADE_TOP_SDC) tools/synth.tcl tools/tools.mk FORCE | $(GRADE_SRC)/stamp
	$(call stamp,$@,$(filter-out FORCE,$^) $(GRADE_TOP_RTL),$(LIBS_SS) $(DONT_USE) $(TOP_KEEP))

$(GRADE_TOP)/synth.v: $(GRADE_TOP)/synth.stamp
	@printf '%s\n' $(GRADE_TOP_RTL) > $(GRADE_TOP)/synth.files
	$(call run_synth,rxdsp_top,$(GRADE_TOP),$(GRADE_TOP)/synth.files,$(GRADE_TOP_SDC),$(LIBS_SS) $(GRADE_TILE_LIB),rxdsp_tile,$(TOP_KEEP))

GRADE_TOP_STAGES := $(GRADE_TILE_VIEWS) flow/top/setup.tcl flow/top/report.tcl $(FLOW_LIB)

$(GRADE_TOP)/floorplan.stamp: $(GRADE_TOP)/synth.v $(GRADE_TOP_SDC) flow/top/floorplan.tcl flow/top/pdn.tcl $(GRADE_TOP_STAGES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(STRAP_PITCH) $(STRIP_CHANNEL))

$(GRADE_TOP)/floorplan.odb: $(GRADE_TOP)/floorplan.stamp
	$(call run_layout,flow/top/floorplan.tcl,$(GRADE_TOP)/floorplan.log,$(GRADE_TILE_ENV) FLOW_NETLIST=$(GRADE_TOP)/synth.v FLOW_SDC=$(GRADE_TOP_SDC) FLOW_OUT=$(GRADE_TOP)/floorplan)

define grade_top_stage
$(GRADE_TOP)/$(1).stamp: $(GRADE_TOP)/$(2).odb $(GRADE_TOP_SDC) flow/top/$(1).tcl $(3) $(GRADE_TOP_STAGES) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(LIBS_FF))

$(GRADE_TOP)/$(1).odb $(4): $(GRADE_TOP)/$(1).stamp
	$$(call run_layout,flow/top/$(1).tcl,$(GRADE_TOP)/$(1).log,$(GRADE_TILE_ENV) FLOW_DB=$(GRADE_TOP)/$(2).odb FLOW_SDC=$(GRADE_TOP_SDC) FLOW_OUT=$(GRADE_TOP)/$(1))
endef

$(eval $(call grade_top_stage,global,floorplan,,))
$(eval $(call grade_top_stage,place,global,,))
$(eval $(call grade_top_stage,cts,place,,))
$(eval $(call grade_top_stage,grt,cts,,))
$(eval $(call grade_top_stage,route,grt,$(ROUTED_REPAIR_HOOK),))
$(eval $(call grade_top_stage,final,route,,$(GRADE_TOP)/final.def $(GRADE_TOP)/final.v &))

grade-top-place: $(GRADE_TOP)/place.odb

$(GRADE_TOP)/gds.stamp: $(GRADE_TOP)/final.def $(GRADE_TILE)/final.gds $(GRADE_TILE_VIEW_DIR)/rxdsp_tile.lef flow/lib/stream.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(CELL_GDS) $(KLAYOUT_TECH))

$(GRADE_TOP)/final.gds: $(GRADE_TOP)/gds.stamp
	$(call stream_gds,$(GRADE_TOP)/final.def,$@,rxdsp_top,$(GRADE_TILE_VIEW_DIR)/rxdsp_tile.lef,$(GRADE_TILE)/final.gds)

grade-top: $(GRADE_TOP)/final.gds

# The grade's top against release 1.1's sources. The standby sequencer's change keeps every register and its
# cycle timing, so the two are equal.
.PHONY: grade-equivalence
GRADE_REFERENCE := $(GRADE)/reference_1_1

grade-equivalence: $(GRADE_TOP)/synth.v eco-sources
	@mkdir -p $(GRADE_REFERENCE)
	@printf '%s\n' $(ECO_TOP_RTL) > $(GRADE_REFERENCE)/files
	$(call run_reference,rxdsp_top,$(GRADE_REFERENCE),$(GRADE_REFERENCE)/files,$(LIBS_SS) $(GRADE_TILE_LIB),rxdsp_tile)
	$(call run_equivalence_to,$(GRADE)/equivalence_1_1,rxdsp_top,$(GRADE_TOP)/synth.v,$(GRADE_TOP),$(GRADE_REFERENCE),$(LIBS_SS) $(abspath $(GRADE_TILE_LIB)),clk_core clk_fabric)

# GRADE IN CI
# The lock, the design and the testbench of both levels of the grade, and the early check of its placed tile.
.PHONY: ci-grade

ci-grade: grade-sources $(GRADE_TILE)/place.odb
	signoff run signoff/rxdsp_tile_1250.toml --only lock,design,bench --out $(SIGNOFF_CI)/grade-tile-function
	signoff run signoff/rxdsp_top_1250.toml --only lock,design,bench --out $(SIGNOFF_CI)/grade-top-function
	signoff run signoff/rxdsp_tile_1250.toml --early $(GRADE_TILE)/place.def --out $(SIGNOFF_CI)/grade-tile-early

# OWN CHECKS OF THE GRADE
# Scan shift through every chain of both placed levels, the reset check of the grade's RTL in four states,
# flat timing with the DFE loop of every tile, the level report and the idle power ratio from the workload,
# all at the grade's core period.
GRADE_CHECKS := $(BUILD)/ownchecks_grade
GRADE_PERIOD_NS := 0.800

.PHONY: grade-scan-shift grade-xstate grade-flat-timing grade-level-report grade-idle-power grade-checks-run

# The checks that read the top's layout take the grade tile's abstract from TILE_LEF.
GRADE_CHECK_ENV := TILE_LEF=$(GRADE_TILE_VIEW_DIR)/rxdsp_tile.lef

run_grade_scan_shift = python3 scripts/scan_shift.py --simulator '$(CHECK_SIMULATION)' \
  --tile-netlist $(GRADE_TILE)/place.v --top-netlist $(GRADE_TOP)/place.v --out $(GRADE_CHECKS)/scan
run_grade_xstate = python3 scripts/xstate_reset.py --simulator '$(CHECK_SIMULATION)' --source-root $(GRADE_SRC) \
  --period-ns $(GRADE_PERIOD_NS) --out $(GRADE_CHECKS)/xstate
run_grade_flat_timing = $(GRADE_CHECK_ENV) python3 scripts/flat_timing.py --build $(GRADE) \
  --func-sdc $(GRADE_TOP_SDC) --out $(GRADE_CHECKS)/flat_timing --sessions $(THREADS)
run_grade_level_report = $(GRADE_CHECK_ENV) python3 scripts/level_report.py --build $(GRADE) \
  --tile-sdc $(GRADE_TILE_SDC) --top-sdc $(GRADE_TOP_SDC) --out $(GRADE_CHECKS)/level_report --sessions $(THREADS)
run_grade_idle_power = $(GRADE_CHECK_ENV) python3 scripts/idle_power.py --simulator '$(CHECK_SIMULATION)' \
  --build $(GRADE) --design designs/rxdsp_top_1250.json --sdc $(GRADE_TOP_SDC) --period-ns $(GRADE_PERIOD_NS) \
  --out $(GRADE_CHECKS)/idle_power --sessions $(THREADS)

grade-scan-shift: grade-tile-place grade-top-place
	$(run_grade_scan_shift)

grade-xstate: grade-sources
	$(run_grade_xstate)

grade-flat-timing: grade
	$(run_grade_flat_timing)

grade-level-report: grade
	$(run_grade_level_report)

grade-idle-power: grade grade-sources
	$(run_grade_idle_power)

grade-checks: grade-scan-shift grade-xstate grade-flat-timing grade-level-report grade-idle-power

grade-checks-run:
	$(run_grade_scan_shift)
	$(run_grade_xstate)
	$(run_grade_flat_timing)
	$(run_grade_level_report)
	$(run_grade_idle_power)

# VIEWS, HAND-OFF AND PICTURES OF THE GRADE
# The grade's top views, one session for each corner with the grade tile's view of that corner, and the
# hand-off of both levels with the grade's functional constraints.
GRADE_TOP_VIEW_DIR := $(GRADE_TOP)/views
GRADE_TOP_VIEWS := $(GRADE_TOP_VIEW_DIR)/rxdsp_top.lef $(foreach corner,slow typical fast,$(GRADE_TOP_VIEW_DIR)/rxdsp_top_$(corner).lib)

.PHONY: grade-top-views handoff-1-2

$(GRADE_TOP)/views.stamp: $(GRADE_TOP)/final.odb $(GRADE_TOP_SDC) $(GRADE_TILE_VIEWS) flow/top/views.tcl flow/lib/checks.tcl flow/lib/parasitics.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(GRADE_TOP_VIEWS) &: $(GRADE_TOP)/views.stamp
	@mkdir -p $(GRADE_TOP_VIEW_DIR)
	$(call run_layout,flow/top/views.tcl,$(GRADE_TOP_VIEW_DIR)/slow.log,FLOW_DB=$(GRADE_TOP)/final.odb FLOW_SDC=$(GRADE_TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=slow FLOW_LIBS="$(LIBS_SS) $(GRADE_TILE_LIB)" FLOW_OUT=$(GRADE_TOP_VIEW_DIR)/rxdsp_top)
	$(call run_layout,flow/top/views.tcl,$(GRADE_TOP_VIEW_DIR)/typical.log,FLOW_DB=$(GRADE_TOP)/final.odb FLOW_SDC=$(GRADE_TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=typical FLOW_LIBS="$(LIBS_TT) $(GRADE_TILE_VIEW_DIR)/rxdsp_tile_typical.lib" FLOW_OUT=$(GRADE_TOP_VIEW_DIR)/rxdsp_top)
	$(call run_layout,flow/top/views.tcl,$(GRADE_TOP_VIEW_DIR)/fast.log,FLOW_DB=$(GRADE_TOP)/final.odb FLOW_SDC=$(GRADE_TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=fast FLOW_LIBS="$(LIBS_FF) $(GRADE_TILE_LIB_FAST)" FLOW_OUT=$(GRADE_TOP_VIEW_DIR)/rxdsp_top)

grade-top-views: $(GRADE_TOP_VIEWS)

handoff-1-2: grade $(GRADE_TOP_VIEWS)
	$(GRADE_CHECK_ENV) python3 scripts/handoff.py --build $(GRADE) --out $(BUILD)/handoff_1_2 \
	  --work $(BUILD)/handoff_1_2_extraction \
	  --sessions $(THREADS) --release 1.2 --grade 1250

# The committed pictures of the grade in doc/images, from the routed DEFs.
grade-pictures: grade
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="" PICTURE_DEF=$(GRADE_TILE)/final.def PICTURE_RESOLUTION=0.12 \
	  PICTURE_OUT=doc/images/rxdsp_tile_1250.png openroad -no_init -exit scripts/layout_picture.tcl > $(GRADE_TILE)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(GRADE_TILE_VIEW_DIR)/rxdsp_tile.lef" PICTURE_DEF=$(GRADE_TOP)/final.def \
	  PICTURE_RESOLUTION=0.6 PICTURE_OUT=doc/images/rxdsp_top_1250.png openroad -no_init -exit scripts/layout_picture.tcl \
	  > $(GRADE_TOP)/picture.log 2>&1

# RELEASE 1.3: SPARE CELLS AND THE METAL REVISION
# Release 1.2's function, constraints and clock, built afresh as a base that a fix can change in metal alone.
# Both levels take the grade's constraints and run its stages, with the spare clusters added after global
# placement (flow/release_1_3). The top's sources are a copy of 1.2's with the revision byte moved onto the
# metal-programmable constant.
R13 := $(BUILD)/release_1_3
R13_SRC := $(R13)/src
R13_PATCHES := $(GRADE_PATCHES) eco/metal_revision_rtl.patch
R13_TILE := $(R13)/tile
R13_TOP := $(R13)/top
R13_TOP_KEEP := $(TOP_KEEP) metal_constant
R13_SPARES := flow/release_1_3/spares.tcl

.PHONY: release-1-3 release-1-3-sources release-1-3-tile release-1-3-top release-1-3-tile-place release-1-3-top-place \
  release-1-3-tile-views release-1-3-top-views release-1-3-equivalence

release-1-3: release-1-3-tile release-1-3-top
release-1-3-sources: $(R13_SRC)/stamp

$(R13_SRC)/inputs.stamp: $(ECO_COPIED) $(METAL_CELLS) $(R13_PATCHES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(R13_SRC)/stamp: $(R13_SRC)/inputs.stamp
	@rm -rf $(R13_SRC)/rtl $(R13_SRC)/tb
	@mkdir -p $(R13_SRC)
	@cp -r --parents $(ECO_COPIED) $(METAL_CELLS) $(R13_SRC)/
	@for patch in $(R13_PATCHES); do patch -s -d $(R13_SRC) -p1 < $$patch || exit 1; done
	@cp $< $@

R13_TOP_RTL = $(addprefix $(R13_SRC)/,$(sort $(TOP_RTL) $(METAL_CELLS)))

# TILE
# The tile's RTL is 1.0's, synthesized at 800 ps as for the grade. Stages after global placement run the
# grade's scripts. Arguments: stage, script, stage before, more inputs, more results.
R13_TILE_STAGES := flow/tile/setup.tcl flow/tile/report.tcl $(FLOW_LIB)

$(R13_TILE)/synth.stamp: $(TILE_RTL) $(GRADE_TILE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_SS) $(DONT_USE))

$(R13_TILE)/synth.v: $(R13_TILE)/synth.stamp
	@printf '%s\n' $(TILE_RTL) > $(R13_TILE)/synth.files
	$(call run_synth,rxdsp_tile,$(R13_TILE),$(R13_TILE)/synth.files,$(GRADE_TILE_SDC),$(LIBS_SS),)
	$(call run_reference,rxdsp_tile,$(R13_TILE),$(R13_TILE)/synth.files,$(LIBS_SS),)

$(R13_TILE)/floorplan.stamp: $(R13_TILE)/synth.v $(GRADE_TILE_SDC) flow/grade/tile/floorplan.tcl flow/tile/pdn.tcl $(R13_TILE_STAGES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(STRAP_PITCH) $(STRIP_CHANNEL))

$(R13_TILE)/floorplan.odb: $(R13_TILE)/floorplan.stamp
	$(call run_layout,flow/grade/tile/floorplan.tcl,$(R13_TILE)/floorplan.log,FLOW_NETLIST=$(R13_TILE)/synth.v FLOW_SDC=$(GRADE_TILE_SDC) FLOW_OUT=$(R13_TILE)/floorplan)

define r13_tile_stage
$(R13_TILE)/$(1).stamp: $(R13_TILE)/$(3).odb $(GRADE_TILE_SDC) $(2) $(4) $(R13_TILE_STAGES) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(LIBS_FF))

$(R13_TILE)/$(1).odb $(5): $(R13_TILE)/$(1).stamp
	$$(call run_layout,$(2),$(R13_TILE)/$(1).log,FLOW_DB=$(R13_TILE)/$(3).odb FLOW_SDC=$(GRADE_TILE_SDC) FLOW_OUT=$(R13_TILE)/$(1))
endef

$(eval $(call r13_tile_stage,global,flow/release_1_3/tile/global.tcl,floorplan,$(R13_SPARES),))
$(eval $(call r13_tile_stage,place,flow/tile/place.tcl,global,,))
$(eval $(call r13_tile_stage,cts,flow/tile/cts.tcl,place,,))
$(eval $(call r13_tile_stage,grt,flow/tile/grt.tcl,cts,,))
$(eval $(call r13_tile_stage,route,flow/tile/route.tcl,grt,$(ROUTED_REPAIR_HOOK),))
$(eval $(call r13_tile_stage,eco,flow/grade/tile/eco.tcl,route,,))
$(eval $(call r13_tile_stage,final,flow/tile/final.tcl,eco,,$(R13_TILE)/final.def $(R13_TILE)/final.v &))

release-1-3-tile-place: $(R13_TILE)/place.odb

$(R13_TILE)/gds.stamp: $(R13_TILE)/final.def flow/lib/stream.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(CELL_GDS) $(KLAYOUT_TECH))

$(R13_TILE)/final.gds: $(R13_TILE)/gds.stamp
	$(call stream_gds,$(R13_TILE)/final.def,$@,rxdsp_tile,,)

# Views of the 1.3 tile, one session for each corner as for 1.0's.
R13_TILE_VIEW_DIR := $(R13_TILE)/views
R13_TILE_VIEWS := $(R13_TILE_VIEW_DIR)/rxdsp_tile.lef $(foreach corner,slow typical fast, \
  $(R13_TILE_VIEW_DIR)/rxdsp_tile_$(corner).lib $(R13_TILE_VIEW_DIR)/rxdsp_tile_$(corner).latency)
R13_TILE_LIB := $(R13_TILE_VIEW_DIR)/rxdsp_tile_slow.lib
R13_TILE_LIB_FAST := $(R13_TILE_VIEW_DIR)/rxdsp_tile_fast.lib

$(R13_TILE)/views.stamp: $(R13_TILE)/final.odb $(GRADE_TILE_SDC) flow/tile/views.tcl flow/lib/checks.tcl flow/lib/parasitics.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(R13_TILE_VIEWS) &: $(R13_TILE)/views.stamp
	@mkdir -p $(R13_TILE_VIEW_DIR)
	$(call run_layout,flow/tile/views.tcl,$(R13_TILE_VIEW_DIR)/slow.log,FLOW_DB=$(R13_TILE)/final.odb FLOW_SDC=$(GRADE_TILE_SDC) TIMING_VIEW=1 FLOW_CORNER=slow FLOW_LIBS="$(LIBS_SS)" FLOW_OUT=$(R13_TILE_VIEW_DIR)/rxdsp_tile)
	$(call run_layout,flow/tile/views.tcl,$(R13_TILE_VIEW_DIR)/typical.log,FLOW_DB=$(R13_TILE)/final.odb FLOW_SDC=$(GRADE_TILE_SDC) TIMING_VIEW=1 FLOW_CORNER=typical FLOW_LIBS="$(LIBS_TT)" FLOW_OUT=$(R13_TILE_VIEW_DIR)/rxdsp_tile)
	$(call run_layout,flow/tile/views.tcl,$(R13_TILE_VIEW_DIR)/fast.log,FLOW_DB=$(R13_TILE)/final.odb FLOW_SDC=$(GRADE_TILE_SDC) TIMING_VIEW=1 FLOW_CORNER=fast FLOW_LIBS="$(LIBS_FF)" FLOW_OUT=$(R13_TILE_VIEW_DIR)/rxdsp_tile)

release-1-3-tile-views: $(R13_TILE_VIEWS)
release-1-3-tile: $(R13_TILE)/final.gds $(R13_TILE_VIEWS)

# TOP
# The top's scripts read the tile's views from the environment, so each stage names the 1.3 tile's.
R13_TILE_ENV := TILE_LEF=$(R13_TILE_VIEW_DIR)/rxdsp_tile.lef TILE_LIB=$(R13_TILE_LIB) \
  TILE_LIB_FAST=$(R13_TILE_LIB_FAST) TILE_LATENCY=$(R13_TILE_VIEW_DIR)/rxdsp_tile_slow.latency

$(R13_TOP)/synth.stamp: $(R13_TILE_LIB) $(GRADE_TOP_SDC) tools/synth.tcl tools/tools.mk FORCE | $(R13_SRC)/stamp
	$(call stamp,$@,$(filter-out FORCE,$^) $(R13_TOP_RTL),$(LIBS_SS) $(DONT_USE) $(R13_TOP_KEEP))

$(R13_TOP)/synth.v: $(R13_TOP)/synth.stamp
	@printf '%s\n' $(R13_TOP_RTL) > $(R13_TOP)/synth.files
	$(call run_synth,rxdsp_top,$(R13_TOP),$(R13_TOP)/synth.files,$(GRADE_TOP_SDC),$(LIBS_SS) $(R13_TILE_LIB),rxdsp_tile,$(R13_TOP_KEEP))

R13_TOP_STAGES := $(R13_TILE_VIEWS) flow/top/setup.tcl flow/top/report.tcl $(FLOW_LIB)

$(R13_TOP)/floorplan.stamp: $(R13_TOP)/synth.v $(GRADE_TOP_SDC) flow/top/floorplan.tcl flow/top/pdn.tcl $(R13_TOP_STAGES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(STRAP_PITCH) $(STRIP_CHANNEL))

$(R13_TOP)/floorplan.odb: $(R13_TOP)/floorplan.stamp
	$(call run_layout,flow/top/floorplan.tcl,$(R13_TOP)/floorplan.log,$(R13_TILE_ENV) FLOW_NETLIST=$(R13_TOP)/synth.v FLOW_SDC=$(GRADE_TOP_SDC) FLOW_OUT=$(R13_TOP)/floorplan)

define r13_top_stage
$(R13_TOP)/$(1).stamp: $(R13_TOP)/$(3).odb $(GRADE_TOP_SDC) $(2) $(4) $(R13_TOP_STAGES) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(LIBS_FF))

$(R13_TOP)/$(1).odb $(5): $(R13_TOP)/$(1).stamp
	$$(call run_layout,$(2),$(R13_TOP)/$(1).log,$(R13_TILE_ENV) FLOW_DB=$(R13_TOP)/$(3).odb FLOW_SDC=$(GRADE_TOP_SDC) FLOW_OUT=$(R13_TOP)/$(1))
endef

$(eval $(call r13_top_stage,global,flow/release_1_3/top/global.tcl,floorplan,$(R13_SPARES),))
$(eval $(call r13_top_stage,place,flow/top/place.tcl,global,,))
$(eval $(call r13_top_stage,cts,flow/top/cts.tcl,place,,))
$(eval $(call r13_top_stage,grt,flow/top/grt.tcl,cts,,))
$(eval $(call r13_top_stage,route,flow/top/route.tcl,grt,$(ROUTED_REPAIR_HOOK),))
$(eval $(call r13_top_stage,final,flow/top/final.tcl,route,,$(R13_TOP)/final.def $(R13_TOP)/final.v &))

release-1-3-top-place: $(R13_TOP)/place.odb

$(R13_TOP)/gds.stamp: $(R13_TOP)/final.def $(R13_TILE)/final.gds $(R13_TILE_VIEW_DIR)/rxdsp_tile.lef flow/lib/stream.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(CELL_GDS) $(KLAYOUT_TECH))

$(R13_TOP)/final.gds: $(R13_TOP)/gds.stamp
	$(call stream_gds,$(R13_TOP)/final.def,$@,rxdsp_top,$(R13_TILE_VIEW_DIR)/rxdsp_tile.lef,$(R13_TILE)/final.gds)

release-1-3-top: $(R13_TOP)/final.gds

# The 1.3 top against release 1.2's sources: the revision byte moved onto tie cells keeps its value, so the
# two are equal.
R13_REFERENCE := $(R13)/reference_1_2

release-1-3-equivalence: $(R13_TOP)/synth.v grade-sources
	@mkdir -p $(R13_REFERENCE)
	@printf '%s\n' $(GRADE_TOP_RTL) > $(R13_REFERENCE)/files
	$(call run_reference,rxdsp_top,$(R13_REFERENCE),$(R13_REFERENCE)/files,$(LIBS_SS) $(R13_TILE_LIB),rxdsp_tile)
	$(call run_equivalence_to,$(R13)/equivalence_1_2,rxdsp_top,$(R13_TOP)/synth.v,$(R13_TOP),$(R13_REFERENCE),$(LIBS_SS) $(abspath $(R13_TILE_LIB)),clk_core clk_fabric)

# RELEASE 1.3 IN CI
# The lock, the design and the testbench of both levels of release 1.3, and the early check of its placed tile.
.PHONY: ci-release-1-3

ci-release-1-3: release-1-3-sources $(R13_TILE)/place.odb
	signoff run signoff/rxdsp_tile_1_3.toml --only lock,design,bench --out $(SIGNOFF_CI)/release-1-3-tile-function
	signoff run signoff/rxdsp_top_1_3.toml --only lock,design,bench --out $(SIGNOFF_CI)/release-1-3-top-function
	signoff run signoff/rxdsp_tile_1_3.toml --early $(R13_TILE)/place.def --out $(SIGNOFF_CI)/release-1-3-tile-early

# OWN CHECKS OF RELEASE 1.3
# As for the grade: scan shift through every chain of both placed levels, the reset check of the 1.3 RTL in
# four states, flat timing with the DFE loop of every tile, the level report and the idle power ratio, all at
# 800 ps, and the spare check of both routed levels against the plan's figures.
R13_CHECKS := $(BUILD)/ownchecks_1_3
R13_CHECK_ENV := TILE_LEF=$(R13_TILE_VIEW_DIR)/rxdsp_tile.lef
SPARE_PLAN := flow/release_1_3/spare_plan.toml

.PHONY: release-1-3-scan-shift release-1-3-xstate release-1-3-flat-timing release-1-3-level-report \
  release-1-3-idle-power release-1-3-spares release-1-3-checks release-1-3-checks-run

run_r13_scan_shift = python3 scripts/scan_shift.py --simulator '$(CHECK_SIMULATION)' \
  --tile-netlist $(R13_TILE)/place.v --top-netlist $(R13_TOP)/place.v --out $(R13_CHECKS)/scan
run_r13_xstate = python3 scripts/xstate_reset.py --simulator '$(CHECK_SIMULATION)' --source-root $(R13_SRC) \
  --top-design designs/rxdsp_top_1_3.json --period-ns $(GRADE_PERIOD_NS) --out $(R13_CHECKS)/xstate
run_r13_flat_timing = $(R13_CHECK_ENV) python3 scripts/flat_timing.py --build $(R13) \
  --func-sdc $(GRADE_TOP_SDC) --out $(R13_CHECKS)/flat_timing --sessions $(THREADS)
run_r13_level_report = $(R13_CHECK_ENV) python3 scripts/level_report.py --build $(R13) \
  --tile-sdc $(GRADE_TILE_SDC) --top-sdc $(GRADE_TOP_SDC) --out $(R13_CHECKS)/level_report --sessions $(THREADS)
run_r13_idle_power = $(R13_CHECK_ENV) python3 scripts/idle_power.py --simulator '$(CHECK_SIMULATION)' \
  --build $(R13) --design designs/rxdsp_top_1_3.json --sdc $(GRADE_TOP_SDC) --period-ns $(GRADE_PERIOD_NS) \
  --out $(R13_CHECKS)/idle_power --sessions $(THREADS)
define run_r13_spares
python3 scripts/spare_check.py --level tile --def $(R13_TILE)/final.def --lef $(TECH_LEF) $(CELL_LEFS) \
  --plan $(SPARE_PLAN) --out $(R13_CHECKS)/spares_tile
python3 scripts/spare_check.py --level top --def $(R13_TOP)/final.def --lef $(TECH_LEF) $(CELL_LEFS) \
  $(R13_TILE_VIEW_DIR)/rxdsp_tile.lef --plan $(SPARE_PLAN) --out $(R13_CHECKS)/spares_top
endef

release-1-3-scan-shift: release-1-3-tile-place release-1-3-top-place
	$(run_r13_scan_shift)

release-1-3-xstate: release-1-3-sources
	$(run_r13_xstate)

release-1-3-flat-timing: release-1-3
	$(run_r13_flat_timing)

release-1-3-level-report: release-1-3
	$(run_r13_level_report)

release-1-3-idle-power: release-1-3 release-1-3-sources
	$(run_r13_idle_power)

release-1-3-spares: release-1-3
	$(run_r13_spares)

release-1-3-checks: release-1-3-scan-shift release-1-3-xstate release-1-3-flat-timing release-1-3-level-report \
  release-1-3-idle-power release-1-3-spares

release-1-3-checks-run:
	$(run_r13_spares)
	$(run_r13_scan_shift)
	$(run_r13_xstate)
	$(run_r13_flat_timing)
	$(run_r13_level_report)
	$(run_r13_idle_power)

# VIEWS, HAND-OFF AND PICTURES OF RELEASE 1.3
# The top's views, one session for each corner with the 1.3 tile's view of that corner, and the hand-off of
# both levels with the grade's functional constraints and the spare list of each level by cluster.
R13_TOP_VIEW_DIR := $(R13_TOP)/views
R13_TOP_VIEWS := $(R13_TOP_VIEW_DIR)/rxdsp_top.lef $(foreach corner,slow typical fast,$(R13_TOP_VIEW_DIR)/rxdsp_top_$(corner).lib)

.PHONY: handoff-1-3 release-1-3-pictures

$(R13_TOP)/views.stamp: $(R13_TOP)/final.odb $(GRADE_TOP_SDC) $(R13_TILE_VIEWS) flow/top/views.tcl flow/lib/checks.tcl flow/lib/parasitics.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(R13_TOP_VIEWS) &: $(R13_TOP)/views.stamp
	@mkdir -p $(R13_TOP_VIEW_DIR)
	$(call run_layout,flow/top/views.tcl,$(R13_TOP_VIEW_DIR)/slow.log,FLOW_DB=$(R13_TOP)/final.odb FLOW_SDC=$(GRADE_TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=slow FLOW_LIBS="$(LIBS_SS) $(R13_TILE_LIB)" FLOW_OUT=$(R13_TOP_VIEW_DIR)/rxdsp_top)
	$(call run_layout,flow/top/views.tcl,$(R13_TOP_VIEW_DIR)/typical.log,FLOW_DB=$(R13_TOP)/final.odb FLOW_SDC=$(GRADE_TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=typical FLOW_LIBS="$(LIBS_TT) $(R13_TILE_VIEW_DIR)/rxdsp_tile_typical.lib" FLOW_OUT=$(R13_TOP_VIEW_DIR)/rxdsp_top)
	$(call run_layout,flow/top/views.tcl,$(R13_TOP_VIEW_DIR)/fast.log,FLOW_DB=$(R13_TOP)/final.odb FLOW_SDC=$(GRADE_TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=fast FLOW_LIBS="$(LIBS_FF) $(R13_TILE_LIB_FAST)" FLOW_OUT=$(R13_TOP_VIEW_DIR)/rxdsp_top)

handoff-1-3: release-1-3 $(R13_TOP_VIEWS)
	$(run_r13_spares)
	$(R13_CHECK_ENV) python3 scripts/handoff.py --build $(R13) --out $(BUILD)/handoff_1_3 \
	  --work $(BUILD)/handoff_1_3_extraction --sessions $(THREADS) --release 1.3 --grade 1250 \
	  --extra rxdsp_tile/rxdsp_tile_spares.csv=$(R13_CHECKS)/spares_tile/spare_list.csv \
	  --extra rxdsp_top/rxdsp_top_spares.csv=$(R13_CHECKS)/spares_top/spare_list.csv

# The committed pictures of release 1.3 in doc/images, from the routed DEFs: both levels, and the spare
# clusters by kind over the registers in the tile and over lanes 6 to 9 and the central units at the top.
release-1-3-pictures: release-1-3
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="" PICTURE_DEF=$(R13_TILE)/final.def PICTURE_RESOLUTION=0.12 \
	  PICTURE_OUT=doc/images/rxdsp_tile_1_3.png openroad -no_init -exit scripts/layout_picture.tcl > $(R13_TILE)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(R13_TILE_VIEW_DIR)/rxdsp_tile.lef" PICTURE_DEF=$(R13_TOP)/final.def \
	  PICTURE_RESOLUTION=0.6 PICTURE_OUT=doc/images/rxdsp_top_1_3.png openroad -no_init -exit scripts/layout_picture.tcl \
	  > $(R13_TOP)/picture.log 2>&1
	$(run_r13_spares)
	$(PYTHON_EXE) scripts/spare_picture.py --def $(R13_TILE)/final.def --spares $(R13_CHECKS)/spares_tile/spare_list.csv \
	  --out doc/images/spares_tile_1_3.png --width 700
	$(PYTHON_EXE) scripts/spare_picture.py --def $(R13_TOP)/final.def --spares $(R13_CHECKS)/spares_top/spare_list.csv \
	  --tile-lef $(R13_TILE_VIEW_DIR)/rxdsp_tile.lef --out doc/images/spares_top_1_3.png --width 1600 \
	  --window 427 84 716 97.5

# SIGN-OFF OF RELEASE 1.3
# Release 1.3 rests on no layout of another release, so this target rebuilds and signs off its two levels from
# a clean checkout alone, with its own checks, hand-off and reports, in about an hour and a half. make signoff
# runs it after releases 1.0 to 1.2.
.PHONY: signoff-1-3

signoff-1-3: release-1-3
	signoff run signoff/rxdsp_tile_1_3.toml $(SIGNOFF_FLAGS)
	signoff run signoff/rxdsp_top_1_3.toml $(SIGNOFF_FLAGS)
	$(MAKE) release-1-3-equivalence
	$(MAKE) release-1-3-checks-run THREADS=$(CHECK_THREADS)
	$(MAKE) handoff-1-3
	$(if $(PUBLISH_LATER),,$(MAKE) publish-1-3)

# The reports are copied into runs/ last, since a changed committed file would make the hand-off's manifest
# and the reports of a later step say that the tree has uncommitted changes.
.PHONY: publish-1-3 publish-1-4

publish-1-3:
	@mkdir -p $(REPORTS)/release_1_3
	cp $(R13_CHECKS)/flat_timing/dfe_loop.txt $(REPORTS)/release_1_3/dfe_loop_slack.txt
	cp $(R13_CHECKS)/idle_power/idle_ratio.txt $(REPORTS)/release_1_3/idle_power_ratio.txt

# A METAL-ONLY REVISION, AS A PROBE
# Bit 0 of the revision byte moved onto its tie-high in metal on release 1.3's routed top, and the result held
# by the sign-off's frozen table to the 1.3 top's cells, fill, ports, pins and outline and to its M8 and M9
# wires. M1 is not held, since the new connection reaches the tie's M1 pin through a new via on it. The
# probe tries the plan's way of making a fix on the revision cells; no release takes it.
R13_PROBE := $(R13)/revision_probe

.PHONY: release-1-3-revision-probe

release-1-3-revision-probe: release-1-3
	@mkdir -p $(R13_PROBE)
	$(call run_layout,flow/release_1_3/top/revision_probe.tcl,$(R13_PROBE)/revision.log,$(R13_TILE_ENV) FLOW_DB=$(R13_TOP)/final.odb FLOW_SDC=$(GRADE_TOP_SDC) FLOW_OUT=$(R13_PROBE)/revision)
	@printf '%s\n' 'include = ["signoff/rxdsp_top.limits.toml", "signoff/rxdsp_top.bumps.toml"]' \
	  'design = "designs/rxdsp_top_1_3.json"' '' '[files]' 'synth = "$(R13_TOP)/synth.v"' \
	  'def = "$(R13_PROBE)/revision.def"' 'gds = "$(R13_TOP)/final.gds"' '' '[[mode]]' 'name = "func"' \
	  'sdc = ["$(GRADE_TOP_SDC)"]' '' '[[macro]]' 'name = "rxdsp_tile"' 'lef = "$(R13_TILE_VIEW_DIR)/rxdsp_tile.lef"' \
	  'gds = "$(R13_TILE)/final.gds"' '' '[frozen]' 'start = "$(R13_TOP)/final.def"' \
	  'keep = ["base_layers", "ports", "pins", "pin_order", "outline"]' 'layers = ["M8", "M9"]' \
	  'reason = "a metal-only revision keeps every cell and filler in place and the supply-only layers"' \
	  > $(R13_PROBE)/revision.toml
	signoff run $(R13_PROBE)/revision.toml --only frozen --out $(R13_PROBE)/signoff

# RELEASE 1.4
# A metal-only revision of release 1.3's top: HOLD in every lane's PRBS_CTRL and revision 0x03, as patches on a
# copy of 1.3's sources, mapped onto 1.3's spare cells by a scripted stage on the routed 1.3 top. The tile is
# release 1.3's.
R14 := $(BUILD)/release_1_4
R14_SRC := $(R14)/src
R14_PATCHES := $(R13_PATCHES) eco/prbs_hold_rtl.patch eco/prbs_hold_bench.patch
R14_SYNTH := $(R14)/synth
R14_TOP := $(R14)/top

.PHONY: release-1-4-sources release-1-4-synth

release-1-4-sources: $(R14_SRC)/stamp

$(R14_SRC)/inputs.stamp: $(ECO_COPIED) $(METAL_CELLS) $(R14_PATCHES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(R14_SRC)/stamp: $(R14_SRC)/inputs.stamp
	@rm -rf $(R14_SRC)/rtl $(R14_SRC)/tb
	@mkdir -p $(R14_SRC)
	@cp -r --parents $(ECO_COPIED) $(METAL_CELLS) $(R14_SRC)/
	@for patch in $(R14_PATCHES); do patch -s -d $(R14_SRC) -p1 < $$patch || exit 1; done
	@cp $< $@

R14_TOP_RTL = $(addprefix $(R14_SRC)/,$(sort $(TOP_RTL) $(METAL_CELLS)))

# SYNTHESIS OF 1.4'S RTL
# Not laid out. It gives the changed cones against 1.3's synthesis, and the sign-off's equivalence compares
# the fixed layout with it.
release-1-4-synth: $(R14_SYNTH)/synth.v

$(R14_SYNTH)/synth.stamp: $(R13_TILE_LIB) $(GRADE_TOP_SDC) tools/synth.tcl tools/tools.mk FORCE | $(R14_SRC)/stamp
	$(call stamp,$@,$(filter-out FORCE,$^) $(R14_TOP_RTL),$(LIBS_SS) $(DONT_USE) $(R13_TOP_KEEP))

$(R14_SYNTH)/synth.v: $(R14_SYNTH)/synth.stamp
	@printf '%s\n' $(R14_TOP_RTL) > $(R14_SYNTH)/synth.files
	$(call run_synth,rxdsp_top,$(R14_SYNTH),$(R14_SYNTH)/synth.files,$(GRADE_TOP_SDC),$(LIBS_SS) $(R13_TILE_LIB),rxdsp_tile,$(R13_TOP_KEEP))

# THE ECO'S MAPPING
# The change mapped onto release 1.3's spares by function, with a simulated self-check, and the slack of the
# register pins that it reaches on release 1.3's routed top, before the change.
R14_PLAN := $(R14)/plan
R14_CHECKS := $(BUILD)/ownchecks_1_4
R14_SPARES_BEFORE := $(R14_PLAN)/spares_1_3

.PHONY: release-1-4-plan

$(R14_PLAN)/inputs.stamp: $(R13_TOP)/final.def $(R13_TOP)/final.v scripts/spare_eco.py scripts/eco_patch.py \
  scripts/spare_check.py $(SPARE_PLAN) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(R14_PLAN)/changes.tcl: $(R14_PLAN)/inputs.stamp
	python3 scripts/spare_check.py --level top --def $(R13_TOP)/final.def --lef $(TECH_LEF) $(CELL_LEFS) \
	  $(R13_TILE_VIEW_DIR)/rxdsp_tile.lef --plan $(SPARE_PLAN) --out $(R14_SPARES_BEFORE) > /dev/null
	python3 scripts/spare_eco.py --netlist $(R13_TOP)/final.v --def $(R13_TOP)/final.def \
	  --lef $(CELL_LEFS) $(R13_TILE_VIEW_DIR)/rxdsp_tile.lef --liberty $(LIBS_SS) \
	  --spares $(R14_SPARES_BEFORE)/spare_list.csv --out $(R14_PLAN)

$(R14_PLAN)/slack_1_3.tsv: $(R14_PLAN)/changes.tcl flow/release_1_4/top/slack.tcl
	$(call run_layout,flow/release_1_4/top/slack.tcl,$(R14_PLAN)/slack_1_3.log,$(R13_TILE_ENV) FLOW_DB=$(R13_TOP)/final.odb FLOW_SDC=$(GRADE_TOP_SDC) FLOW_OUT=$(R14_PLAN)/slack_1_3 ECO_ENDPOINTS=$(R14_PLAN)/endpoints.txt SLACK_OUT=$@)

$(R14_PLAN)/changed_cones.txt: $(R13_TOP)/synth.v $(R14_SYNTH)/synth.v scripts/changed_cones.py scripts/spare_eco.py
	@mkdir -p $(R14_PLAN)
	python3 scripts/changed_cones.py --before $(R13_TOP)/synth.v --after $(R14_SYNTH)/synth.v \
	  --lef $(CELL_LEFS) $(R13_TILE_VIEW_DIR)/rxdsp_tile.lef --liberty $(LIBS_SS) --out $@

release-1-4-plan: $(R14_PLAN)/slack_1_3.tsv $(R14_PLAN)/changed_cones.txt

# The mapping's self-check seen to fail: lanes 3 and 10 with their first count enable left ungated.
.PHONY: release-1-4-plan-fault

release-1-4-plan-fault: $(R14_PLAN)/changes.tcl
	! python3 scripts/spare_eco.py --netlist $(R13_TOP)/final.v --def $(R13_TOP)/final.def \
	  --lef $(CELL_LEFS) $(R13_TILE_VIEW_DIR)/rxdsp_tile.lef --liberty $(LIBS_SS) \
	  --spares $(R14_SPARES_BEFORE)/spare_list.csv --out $(R14_PLAN)/fault --drop-count-root 3 --drop-count-root 10

# THE ECO STAGE
# On release 1.3's routed top, built in the same run: spares connected, touched nets routed again, then
# extraction and reports. The tile is release 1.3's.
.PHONY: release-1-4 release-1-4-top

$(R14_TOP)/final.stamp: $(R13_TOP)/final.odb $(R14_PLAN)/changes.tcl $(GRADE_TOP_SDC) flow/release_1_4/top/eco.tcl \
  $(R13_TOP_STAGES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(R14_TOP)/final.odb $(R14_TOP)/final.def $(R14_TOP)/final.v &: $(R14_TOP)/final.stamp
	@mkdir -p $(R14_TOP)
	$(call run_layout,flow/release_1_4/top/eco.tcl,$(R14_TOP)/final.log,$(R13_TILE_ENV) FLOW_DB=$(R13_TOP)/final.odb FLOW_SDC=$(GRADE_TOP_SDC) ECO_CHANGES=$(R14_PLAN)/changes.tcl FLOW_OUT=$(R14_TOP)/final)

$(R14_TOP)/gds.stamp: $(R14_TOP)/final.def $(R13_TILE)/final.gds $(R13_TILE_VIEW_DIR)/rxdsp_tile.lef flow/lib/stream.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(R14_TOP)/final.gds: $(R14_TOP)/gds.stamp
	$(call stream_gds,$(R14_TOP)/final.def,$@,rxdsp_top,$(R13_TILE_VIEW_DIR)/rxdsp_tile.lef,$(R13_TILE)/final.gds)

$(R14_TOP)/slack.tsv: $(R14_TOP)/final.odb $(R14_PLAN)/endpoints.txt flow/release_1_4/top/slack.tcl
	$(call run_layout,flow/release_1_4/top/slack.tcl,$(R14_TOP)/slack.log,$(R13_TILE_ENV) FLOW_DB=$(R14_TOP)/final.odb FLOW_SDC=$(GRADE_TOP_SDC) FLOW_OUT=$(R14_TOP)/slack ECO_ENDPOINTS=$(R14_PLAN)/endpoints.txt SLACK_OUT=$@)

release-1-4-top: $(R14_TOP)/final.gds $(R14_TOP)/slack.tsv
release-1-4: release-1-3 release-1-4-synth release-1-4-top

# The plan's mapping table, committed in doc/ with the plan. Rebuild it with make release-1-4-mapping after
# the mapping changes.
.PHONY: release-1-4-mapping

release-1-4-mapping: $(R14_PLAN)/slack_1_3.tsv
	python3 scripts/eco_mapping.py --changes $(R14_PLAN)/changes.csv --slack $(R14_PLAN)/slack_1_3.tsv \
	  --out doc/release_1_4_mapping.csv

# THE 1.3 TILE IN 1.4
# The checks and the hand-off read a release's build folder with tile/ and top/, so 1.4's tile folder is a
# link to 1.3's.
$(R14)/tile: | $(R13_TILE)/final.odb
	@mkdir -p $(R14)
	@ln -sfn ../release_1_3/tile $@

# VIEWS OF THE 1.4 TOP
# One session for each corner, with the 1.3 tile's view of that corner.
R14_TOP_VIEW_DIR := $(R14_TOP)/views
R14_TOP_VIEWS := $(R14_TOP_VIEW_DIR)/rxdsp_top.lef $(foreach corner,slow typical fast,$(R14_TOP_VIEW_DIR)/rxdsp_top_$(corner).lib)

$(R14_TOP)/views.stamp: $(R14_TOP)/final.odb $(GRADE_TOP_SDC) $(R13_TILE_VIEWS) flow/top/views.tcl flow/lib/checks.tcl flow/lib/parasitics.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(R14_TOP_VIEWS) &: $(R14_TOP)/views.stamp
	@mkdir -p $(R14_TOP_VIEW_DIR)
	$(call run_layout,flow/top/views.tcl,$(R14_TOP_VIEW_DIR)/slow.log,FLOW_DB=$(R14_TOP)/final.odb FLOW_SDC=$(GRADE_TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=slow FLOW_LIBS="$(LIBS_SS) $(R13_TILE_LIB)" FLOW_OUT=$(R14_TOP_VIEW_DIR)/rxdsp_top)
	$(call run_layout,flow/top/views.tcl,$(R14_TOP_VIEW_DIR)/typical.log,FLOW_DB=$(R14_TOP)/final.odb FLOW_SDC=$(GRADE_TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=typical FLOW_LIBS="$(LIBS_TT) $(R13_TILE_VIEW_DIR)/rxdsp_tile_typical.lib" FLOW_OUT=$(R14_TOP_VIEW_DIR)/rxdsp_top)
	$(call run_layout,flow/top/views.tcl,$(R14_TOP_VIEW_DIR)/fast.log,FLOW_DB=$(R14_TOP)/final.odb FLOW_SDC=$(GRADE_TOP_SDC) TIMING_VIEW=1 FLOW_CORNER=fast FLOW_LIBS="$(LIBS_FF) $(R13_TILE_LIB_FAST)" FLOW_OUT=$(R14_TOP_VIEW_DIR)/rxdsp_top)

# EQUIVALENCE OF 1.4'S SYNTHESIS
# 1.4's synthesized top against 1.4's RTL. The sign-off's equiv check proves the fixed layout equal to this
# synthesis, so the two make the chain from the layout to the RTL. The routed netlist is not compared here,
# since its stitched chains reach the tiles' scan inputs, which the reference leaves on the ports.
R14_REFERENCE := $(R14)/reference
.PHONY: release-1-4-equivalence

release-1-4-equivalence: release-1-4-synth
	@mkdir -p $(R14_REFERENCE)
	@printf '%s\n' $(R14_TOP_RTL) > $(R14_REFERENCE)/files
	$(call run_reference,rxdsp_top,$(R14_REFERENCE),$(R14_REFERENCE)/files,$(LIBS_SS) $(R13_TILE_LIB),rxdsp_tile)
	$(call run_equivalence_to,$(R14)/equivalence,rxdsp_top,$(R14_SYNTH)/synth.v,$(R14_SYNTH),$(R14_REFERENCE),$(LIBS_SS) $(abspath $(R13_TILE_LIB)),clk_core clk_fabric)

# OWN CHECKS OF RELEASE 1.4
# As for 1.3, on the fixed top: the spare check with the change list (revision 0x03, used and free spares),
# scan shift through every chain of the routed netlists, the reset check of 1.4's RTL, flat timing with the
# changed paths and the ADC capture, the level report and idle power.
R14_SPARE_PLAN := flow/release_1_4/spare_plan.toml
R14_CHECK_ENV := TILE_LEF=$(R13_TILE_VIEW_DIR)/rxdsp_tile.lef

.PHONY: release-1-4-checks release-1-4-checks-run release-1-4-spares

run_r14_spares = python3 scripts/spare_check.py --level top --def $(R14_TOP)/final.def --lef $(TECH_LEF) $(CELL_LEFS) \
  $(R13_TILE_VIEW_DIR)/rxdsp_tile.lef --plan $(R14_SPARE_PLAN) --used $(R14_PLAN)/changes.csv --out $(R14_CHECKS)/spares_top
run_r14_rerouted = python3 scripts/rerouted_nets.py --start $(R13_TOP)/final.def --fixed $(R14_TOP)/final.def \
  --touched $(R14_TOP)/final.rerouted --out $(R14_CHECKS)/rerouted_nets.txt
run_r14_scan_shift = python3 scripts/scan_shift.py --simulator '$(CHECK_SIMULATION)' \
  --tile-netlist $(R13_TILE)/final.v --top-netlist $(R14_TOP)/final.v --out $(R14_CHECKS)/scan
run_r14_xstate = python3 scripts/xstate_reset.py --simulator '$(CHECK_SIMULATION)' --source-root $(R14_SRC) \
  --top-design designs/rxdsp_top_1_4.json --period-ns $(GRADE_PERIOD_NS) --out $(R14_CHECKS)/xstate
run_r14_flat_timing = $(R14_CHECK_ENV) python3 scripts/flat_timing.py --build $(R14) \
  --func-sdc $(GRADE_TOP_SDC) --pins $(R14_PLAN)/endpoints.txt --out $(R14_CHECKS)/flat_timing --sessions $(THREADS)
run_r14_level_report = $(R14_CHECK_ENV) python3 scripts/level_report.py --build $(R14) \
  --tile-sdc $(GRADE_TILE_SDC) --top-sdc $(GRADE_TOP_SDC) --out $(R14_CHECKS)/level_report --sessions $(THREADS)
run_r14_idle_power = $(R14_CHECK_ENV) python3 scripts/idle_power.py --simulator '$(CHECK_SIMULATION)' \
  --build $(R14) --design designs/rxdsp_top_1_4.json --sdc $(GRADE_TOP_SDC) --period-ns $(GRADE_PERIOD_NS) \
  --out $(R14_CHECKS)/idle_power --sessions $(THREADS)

release-1-4-spares: release-1-4
	$(run_r14_spares)

release-1-4-checks: release-1-4 $(R14)/tile release-1-4-sources
	$(MAKE) release-1-4-checks-run

release-1-4-checks-run:
	@mkdir -p $(R14_CHECKS)
	$(run_r14_spares)
	$(run_r14_rerouted)
	$(run_r14_scan_shift)
	$(run_r14_xstate)
	$(run_r14_flat_timing)
	$(run_r14_level_report)
	$(run_r14_idle_power)

# HAND-OFF OF RELEASE 1.4
# Both levels' views, netlists, SPEF, GDS and databases (the tile's are 1.3's), the top's spare list with the
# used spares marked, and the ECO's change list: spares used by cluster, the nets routed again and the
# revision tie.
.PHONY: handoff-1-4 release-1-4-pictures

handoff-1-4: release-1-4 $(R14)/tile $(R14_TOP_VIEWS) $(R13_TILE_VIEWS)
	$(run_r14_spares)
	$(R14_CHECK_ENV) python3 scripts/handoff.py --build $(R14) --out $(BUILD)/handoff_1_4 \
	  --work $(BUILD)/handoff_1_4_extraction --sessions $(THREADS) --release 1.4 --grade 1250 \
	  --extra rxdsp_top/rxdsp_top_spares.csv=$(R14_CHECKS)/spares_top/spare_list.csv \
	  --extra rxdsp_top/rxdsp_top_eco_changes.csv=$(R14_PLAN)/changes.csv \
	  --extra rxdsp_top/rxdsp_top_eco_moved_loads.csv=$(R14_PLAN)/moved_loads.csv \
	  --extra rxdsp_top/rxdsp_top_eco_rerouted_nets.txt=$(R14_TOP)/final.rerouted

# The committed pictures of the 1.4 top in doc/images: the whole layout, and the spares over lanes 6 to 9 and
# the central units.
release-1-4-pictures: release-1-4
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(R13_TILE_VIEW_DIR)/rxdsp_tile.lef" PICTURE_DEF=$(R14_TOP)/final.def \
	  PICTURE_RESOLUTION=0.6 PICTURE_OUT=doc/images/rxdsp_top_1_4.png openroad -no_init -exit scripts/layout_picture.tcl \
	  > $(R14_TOP)/picture.log 2>&1
	@mkdir -p $(R14_CHECKS)
	$(run_r14_spares)
	$(PYTHON_EXE) scripts/spare_picture.py --def $(R14_TOP)/final.def --spares $(R14_CHECKS)/spares_top/spare_list.csv \
	  --tile-lef $(R13_TILE_VIEW_DIR)/rxdsp_tile.lef --out doc/images/spares_top_1_4.png --width 1600 \
	  --window 427 84 716 97.5

# SIGN-OFF OF RELEASE 1.4
# Release 1.4's top with the 1.3 tile: both sign-off runs, the equivalence, the own checks, the hand-off and
# the reports.
.PHONY: signoff-1-4

signoff-1-4: release-1-4 $(R14)/tile release-1-4-sources
	signoff run signoff/rxdsp_tile_1_3.toml $(SIGNOFF_FLAGS)
	signoff run signoff/rxdsp_top_1_4.toml $(SIGNOFF_FLAGS)
	$(MAKE) release-1-4-equivalence
	$(MAKE) release-1-4-checks-run THREADS=$(CHECK_THREADS)
	$(MAKE) handoff-1-4
	$(if $(PUBLISH_LATER),,$(MAKE) publish-1-4)

publish-1-4:
	@mkdir -p $(REPORTS)/release_1_4
	cp $(R14_CHECKS)/flat_timing/dfe_loop.txt $(REPORTS)/release_1_4/dfe_loop_slack.txt
	cp $(R14_CHECKS)/flat_timing/changed_paths.txt $(REPORTS)/release_1_4/changed_paths_slack.txt
	cp $(R14_CHECKS)/idle_power/idle_ratio.txt $(REPORTS)/release_1_4/idle_power_ratio.txt

# RELEASE 1.4 IN CI
# The lock, the design and the testbench of 1.4's patched sources.
.PHONY: ci-release-1-4

ci-release-1-4: release-1-4-sources
	signoff run signoff/rxdsp_top_1_4.toml --only lock,design,bench --out $(SIGNOFF_CI)/release-1-4-top-function
