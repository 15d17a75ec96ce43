# SYNTHESIS
# Arguments: top module, output folder, file list, constraints, Liberty files, black boxes, kept modules.
# A constraint that fails or names nothing is only a warning here (SDC-0xx), so any such warning stops the
# step.
define run_synth
@mkdir -p $(2)
@echo 'synthesis of $(1)'
@SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILELIST='$(3)' SYNTH_SDC='$(4)' SYNTH_LIBS='$(5)' \
SYNTH_BLACKBOX='$(6)' SYNTH_KEEP='$(7)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS='$(THREADS)' \
gatesyn --run-record $(2)/synth.run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }
@! grep '^Warning: \[SDC-' $(2)/synth.log || { echo 'synthesis of $(1): the constraints warn'; rm -f $(2)/synth.v; exit 1; }
endef

# Reference for the equivalence check, with the scan outputs taken off since stitching drives them.
# Arguments: top module, output folder, file list, Liberty files, black boxes.
define run_reference
@gatesyn ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
  --remove-port scan_out --findings $(2)/reference.findings -o $(2)/reference.v $$(grep -v '^#' $(3)) \
  > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
endef

# PLACE AND ROUTE
# Arguments: script, log file, settings. The script reads its inputs and settings from the environment.
define run_layout
@echo 'layout $(1)'
@$(3) laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
  || { tail -30 $(2); exit 1; }
endef

# Timing repair on extracted wires after detailed routing, sourced by the layout scripts.
export ROUTED_REPAIR_HOOK := tools/routed_repair.tcl

# SIMULATION
# Arguments: file list, top module, seed.
define run_simulation
poppy sim -f $(1) --top $(2) --seed $(3)
endef

# EQUIVALENCE
# Arguments: folder, top module, netlist, synthesis folder, Liberty files, clocks.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one folder below. Scan shift is held off, and the scan outputs, which stitching drives, are
# taken off a copy of the netlist as they are off the reference.
define run_equivalence
@echo 'equivalence of $(3)'
@rm -rf $(1) && mkdir -p $(1)/in
@cp -r $(4)/reference.v $(4)/reference.v.boxes $(4)/stages $(1)/in/
@perl -0777 -pe 's/(module $(2)\s*\([^;]*?),\s*scan_out\b/$$1/s; s/^(\s*)output(\s+\[[0-9:]+\])?\s+scan_out;/$$1wire$$2 scan_out;/m' $(3) > $(1)/in/netlist.v
@{ echo "input_paths:"; \
   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
   echo "verilog_design1_top: '$(2)'"; \
   echo "verilog_design2_top: '$(2)'"; \
   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(5)))]"; \
   echo "mode: replace"; \
   echo "golden_x: free"; \
   echo "coarse_cells: true"; \
   echo "clock: [$(subst $(space),$(comma) ,$(strip $(6)))]"; \
   echo "hints: ['in/stages']"; \
   echo "constants: {scan_en: 0}"; \
   echo "budget_wall_s: 1200"; } > $(1)/job.yaml
@cd $$(realpath $(1)) && eqcheck --config job.yaml > equivalence.log 2>&1 || { tail -5 equivalence.log; exit 1; }
@tail -1 $(1)/equivalence.log
endef

comma := ,
space := $(empty) $(empty)

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# OWN CHECKS
# Four-state simulation with the kit's cell models and no timing, for the scan shift and reset checks. The
# check scripts fill in the file list, the top module, a work folder and the plusargs.
CHECK_SIMULATION = poppy sim -nospecify --threads $(THREADS) -f {files} --top {top} {args}
