# EQUIVALENCE AGAINST OTHER SOURCES
# As run_equivalence, but against the reference in a folder of its own, written from other sources than the
# netlist's: the grade's top against release 1.1's RTL. The top has two clocks, so the control rule is off,
# and glitches on clocks and resets are not looked for.
# Arguments: folder, top module, netlist, synthesis folder of the netlist, reference folder, Liberty files,
# clocks.
define run_equivalence_to
@echo 'equivalence of $(3) against $(5)/reference.v'
@rm -rf $(1) && mkdir -p $(1)/in
@cp -r $(5)/reference.v $(5)/reference.v.boxes $(1)/in/
@cp -r $(4)/stages $(1)/in/
@perl -0777 -pe 's/(module $(2)\s*\([^;]*?),\s*scan_out\b/$$1/s; s/^(\s*)output(\s+\[[0-9:]+\])?\s+scan_out;/$$1wire$$2 scan_out;/m' $(3) > $(1)/in/netlist.v
@{ echo "input_paths:"; \
   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
   echo "verilog_design1_top: '$(2)'"; \
   echo "verilog_design2_top: '$(2)'"; \
   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(6)))]"; \
   echo "mode: replace"; \
   echo "golden_x: free"; \
   echo "coarse_cells: true"; \
   echo "clock: [$(subst $(space),$(comma) ,$(strip $(7)))]"; \
   echo "control_rule: off"; \
   echo "hints: ['in/stages']"; \
   echo "constants: {scan_en: 0}"; \
   echo "budget_wall_s: 1200"; } > $(1)/job.yaml
@cd $$(realpath $(1)) && eqcheck --config job.yaml > equivalence.log 2>&1 || { tail -5 equivalence.log; exit 1; }
@tail -1 $(1)/equivalence.log
endef
