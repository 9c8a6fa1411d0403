SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL   := poppy

# cells that synthesis must not map to: the platform's weak and scan cells, inferred
# clock gates, and flops without a rising-edge scan twin or with asynchronous pins
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# $(call synthesize,LEVEL,RTL FILES,SDC,BLACKBOXES,MACRO LIBS)
define synthesize
	@echo "synthesis $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(B)/$(1)/synth.v.tmp SYNTH_RTL="$(2)" SYNTH_SDC=$(3) \
	SYNTH_BLACKBOXES="$(4)" SYNTH_CELL_LIBS="$(LIBS_SS)" SYNTH_MACRO_LIBS="$(5)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	SYNTH_REPORTS=$(B)/$(1)/reports SYNTH_STAGES=$(B)/$(1)/synth_stages \
	$(SYNTH_TOOL) --run-record $(B)/$(1)/logs/synth.json tools/synth.tcl > $(B)/$(1)/logs/synth.log 2>&1
	@mv $(B)/$(1)/synth.v.tmp $(B)/$(1)/synth.v
endef

# the routed layout's repair, sourced by the flow's ECO stage
ECO_HOOK := tools/hooks/eco_repair.tcl

# the router's check of the finished ECO stage, which writes its violations without routing
ECO_DRC_HOOK := tools/hooks/eco_drc.tcl

# the router's own repair settings, sourced by every stage with the constraints
SETTINGS_HOOK := tools/hooks/repair_settings.tcl

# $(call run_stage,LEVEL,STAGE SCRIPT,LOG NAME,ENVIRONMENT)
define run_stage
	@echo "$(3) $(1)"
	@$(4) $(FLOW_ENV) LEVEL=$(1) /usr/bin/time -f "%e s wall, %M kB peak" -o $(B)/$(1)/logs/$(3).time \
	  $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(B)/$(1)/logs/$(3).log $(2) > /dev/null
endef

# $(call run_stage_logged,LEVEL,STAGE SCRIPT,LOG FOLDER,LOG NAME,ENVIRONMENT): run_stage with its log and time
# in another folder than the level's build folder, for stages that only read the layout
define run_stage_logged
	@echo "$(4) $(1)"
	@mkdir -p $(3)
	@$(5) $(FLOW_ENV) LEVEL=$(1) /usr/bin/time -f "%e s wall, %M kB peak" -o $(3)/$(4).time \
	  $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(3)/$(4).log $(2) > /dev/null
endef

# the checker refuses paths through links and inputs in its own folder: it runs in the
# level's real folder and reads from a folder below it
equiv_libs = [$(subst $(space),$(comma) ,$(foreach l,$(LIBS_SS) $(1),'$(abspath $(l))'))]
equiv_clocks = [$(subst $(space),$(comma) ,$(foreach c,$(1),'$(c)'))]

# $(call equivalence,LEVEL,RTL FILES,BLACKBOXES,MACRO LIBS,CLOCKS): the synthesized netlist against the RTL
define equivalence
	@echo "equivalence $(1) synthesis"
	@rm -rf $(B)/$(1)/equiv_synth && mkdir -p $(B)/$(1)/equiv_synth
	@$(SYNTH_TOOL) ref --top $(1) $(foreach l,$(LIBS_SS) $(4),--lib $(l)) $(foreach m,$(3),--blackbox $(m)) \
	  --threads $(THREADS) -o $(B)/$(1)/equiv_synth/ref.v --findings $(B)/$(1)/equiv_synth/findings.txt $(2) \
	  > $(B)/$(1)/logs/equiv_synth_ref.log 2>&1
	@cp $(B)/$(1)/synth.v $(B)/$(1)/equiv_synth/net.v
	@( echo "input_paths:"; \
	   echo "  - ['equiv_synth/ref.v', 'equiv_synth/ref.v.boxes']"; \
	   echo "  - ['equiv_synth/net.v', 'equiv_synth/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: $(call equiv_libs,$(4))"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call equiv_clocks,$(5))"; \
	   $(if $(word 2,$(5)),echo "control_rule: off";) \
	   echo "hints: ['synth_stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 1800" ) > $(B)/$(1)/equiv_synth/job.yaml
	@cd $(realpath $(B))/$(1) && $(EQUIV_TOOL) --config equiv_synth/job.yaml > logs/equiv_synth.log 2>&1
	@grep -h "Verdict" $(B)/$(1)/logs/equiv_synth.log | tail -1 | cut -c1-120
	@touch $(B)/$(1)/equiv_synth/passed
endef

# $(call equivalence_step,LEVEL,MACRO LIBS,CLOCKS,NETLIST,FOLDER): a layout netlist against the synthesized
# one, register by register with scan_en held low and the scan outputs taken off both. The control rule
# is left to the step above: here it flags the scan flops' data pins, which the plain flops lack.
define equivalence_step
	@echo "equivalence $(1) $(notdir $(4))"
	@rm -rf $(B)/$(1)/$(5) && mkdir -p $(B)/$(1)/$(5)
	@python3 scripts/drop_outputs.py $(B)/$(1)/synth.v $(B)/$(1)/$(5)/golden.v scan_out
	@python3 scripts/drop_outputs.py $(4) $(B)/$(1)/$(5)/net.v scan_out
	@( echo "input_paths:"; \
	   echo "  - ['$(5)/golden.v']"; \
	   echo "  - ['$(5)/net.v']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: $(call equiv_libs,$(2))"; \
	   echo "mode: replace"; \
	   echo "registers: paired"; \
	   echo "clock: $(call equiv_clocks,$(3))"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 1800" ) > $(B)/$(1)/$(5)/job.yaml
	@cd $(realpath $(B))/$(1) && $(EQUIV_TOOL) --config $(5)/job.yaml > logs/$(5).log 2>&1
	@grep -h "Verdict" $(B)/$(1)/logs/$(5).log | tail -1 | cut -c1-120
	@touch $(B)/$(1)/$(5)/passed
endef

# $(call simulate,FILE LIST,TOP,SEED,NETLIST): four-state simulation; a netlist runs without its specify blocks
simulate = $(SIM_TOOL) sim --threads 3 -f $(1) --top $(2) --seed $(3) $(if $(4),-nospecify)
