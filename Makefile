THREADS ?= 4
BUILD := build

include tools/tools.mk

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

.PHONY: all tile top tile-synth tile-floorplan tile-place tile-views tile-equivalence top-synth top-floorplan top-place clean-tile clean-top FORCE
FORCE:

all: tile top
tile: tile-views
top: top-place

# TILE
TILE := $(BUILD)/tile
TILE_SDC := constraints/rxdsp_tile.func.sdc
TILE_RTL = $(sort $(wildcard rtl/cells/*.sv) $(wildcard rtl/tile/*.sv))
export TILE_UTILIZATION ?= 0.60
export TILE_ASPECT ?= 0.77

# M5 strap pitch of tile and top, and the channel between tiles, which together make the tile pitch a
# multiple of the strap pitch, of the site and of the M5 track.
export STRAP_PITCH := 4.752
export STRIP_CHANNEL := 8.208

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/place.odb
tile-views: $(TILE)/rxdsp_tile.lef $(TILE)/rxdsp_tile_ss.lib $(TILE)/rxdsp_tile_ff.lib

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

$(TILE)/place.stamp: $(TILE)/floorplan.odb $(TILE_SDC) flow/tile/setup.tcl flow/tile/place.tcl $(FLOW_LIB) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(TILE)/place.odb: $(TILE)/place.stamp
	$(call run_layout,flow/tile/place.tcl,$(TILE)/place.log,FLOW_DB=$(TILE)/floorplan.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(TILE)/place)

$(TILE)/views.stamp: $(TILE)/place.odb $(TILE_SDC) flow/tile/views.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

# One session for each corner, so that each view holds its own corner's delays.
$(TILE)/rxdsp_tile.lef $(TILE)/rxdsp_tile_ss.lib $(TILE)/rxdsp_tile_ff.lib &: $(TILE)/views.stamp
	$(call run_layout,flow/tile/views.tcl,$(TILE)/views_ss.log,FLOW_DB=$(TILE)/place.odb FLOW_SDC=$(TILE_SDC) TIMING_VIEW=1 FLOW_CORNER=SS FLOW_LIBS="$(LIBS_SS)" FLOW_OUT=$(TILE)/rxdsp_tile)
	$(call run_layout,flow/tile/views.tcl,$(TILE)/views_ff.log,FLOW_DB=$(TILE)/place.odb FLOW_SDC=$(TILE_SDC) TIMING_VIEW=1 FLOW_CORNER=FF FLOW_LIBS="$(LIBS_FF)" FLOW_OUT=$(TILE)/rxdsp_tile)

# The placed netlist, scan chains included, against the RTL.
tile-equivalence: $(TILE)/place.odb
	$(call run_equivalence,$(TILE)/equivalence,rxdsp_tile,$(TILE)/place.v,$(TILE),$(LIBS_SS),clk_core)

clean-tile:
	rm -rf $(TILE)

# TOP
TOP := $(BUILD)/top
TOP_SDC := constraints/rxdsp_top.func.sdc
TOP_RTL = $(sort $(wildcard rtl/cells/*.sv) $(wildcard rtl/top/*.sv))

# The lanes and central units keep their own modules, so that the floorplan can place each by its name.
TOP_KEEP := top_lane top_ahb top_cdc top_regs top_standby
export TILE_LEF := $(TILE)/rxdsp_tile.lef
export TILE_LIB_SS := $(TILE)/rxdsp_tile_ss.lib

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb

$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(TILE_LIB_SS) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_SS) $(DONT_USE) $(TOP_KEEP))

$(TOP)/synth.v: $(TOP)/synth.stamp
	@printf '%s\n' $(TOP_RTL) > $(TOP)/synth.files
	$(call run_synth,rxdsp_top,$(TOP),$(TOP)/synth.files,$(TOP_SDC),$(LIBS_SS) $(TILE_LIB_SS),rxdsp_tile,$(TOP_KEEP))

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TOP_SDC) $(TILE_LEF) $(TILE_LIB_SS) flow/top/setup.tcl flow/top/floorplan.tcl flow/top/pdn.tcl $(FLOW_LIB) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_layout,flow/top/floorplan.tcl,$(TOP)/floorplan.log,FLOW_NETLIST=$(TOP)/synth.v FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(TOP)/floorplan)

$(TOP)/place.stamp: $(TOP)/floorplan.odb $(TOP_SDC) $(TILE_LIB_SS) flow/top/setup.tcl flow/top/place.tcl $(FLOW_LIB) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run_layout,flow/top/place.tcl,$(TOP)/place.log,FLOW_DB=$(TOP)/floorplan.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(TOP)/place)

clean-top:
	rm -rf $(TOP)
