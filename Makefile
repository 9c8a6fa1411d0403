THREADS  ?= 8
RTL_DIR  ?= rtl
SDC_DIR  ?= constraints
B        := build

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

PARTITIONS := pms_bank pms_core
LEVELS     := $(PARTITIONS) pms_top

# the router and repair give different layouts at different thread counts, so each level's count is fixed
$(B)/pms_bank/%: override THREADS := 4
$(B)/pms_core/%: override THREADS := 4
$(B)/pms_top/%: override THREADS := 8

comma := ,
space := $(empty) $(empty)

include tools/tools.mk

# slow corner libraries, RVT first
VTS := RVT LVT SLVT
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
LIBS_SS   := $(foreach vt,$(VTS),$(call cell_libs,$(vt),SS))
LIBS_TT   := $(foreach vt,$(VTS),$(call cell_libs,$(vt),TT))
LIBS_FF   := $(foreach vt,$(VTS),$(call cell_libs,$(vt),FF))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON_EXE ?= python3

# SRAMs and hardened partitions of each level
MACROS_pms_bank := fakeram_256x128
MACROS_pms_core := fakeram_256x64
MACROS_pms_top  :=
macro_libs = $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)
macro_lefs = $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef)
block_libs = $(if $(filter pms_top,$(1)),$(foreach p,$(PARTITIONS),$(B)/$(p)/$(p)_SS.lib))
block_libs_ff = $(if $(filter pms_top,$(1)),$(foreach p,$(PARTITIONS),$(B)/$(p)/$(p)_FF.lib))
block_gds = $(if $(filter pms_top,$(1)),$(foreach p,$(PARTITIONS),$(B)/$(p)/6_final.gds))
block_lefs = $(if $(filter pms_top,$(1)),$(foreach p,$(PARTITIONS),$(B)/$(p)/$(p).lef))

RTL_FILES = $(RTL_DIR)/pms_pkg.sv $(filter-out $(RTL_DIR)/pms_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
sdc = $(SDC_DIR)/$(1)_func.sdc
shift_sdc = $(SDC_DIR)/$(1)_shift.sdc
blackboxes = $(if $(filter pms_top,$(1)),$(PARTITIONS))

FLOW_ENV = FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(B) PLATFORM_DIR=$(PLATFORM_DIR) PACKAGE_FILE=$(RTL_DIR)/pms_pkg.sv \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" THREADS=$(THREADS) \
  $(if $(SETTINGS_HOOK),SETTINGS_HOOK=$(CURDIR)/$(SETTINGS_HOOK))
corner_env = $(call stage_env,$(1)) CORNER=$(2) CORNER_LIBS="$(LIBS_$(2))"
abstract_env = $(call corner_env,$(1),$(2)) VIEW_SPEF=$(call view_spef,$(1))
stage_env = MACRO_LEFS="$(call macro_lefs,$(1)) $(call block_lefs,$(1))" \
  MACRO_LIBS="$(call macro_libs,$(1)) $(call block_libs,$(1))" SDC_FILE=$(call sdc,$(1)) SHIFT_SDC_FILE=$(call shift_sdc,$(1)) \
  MACRO_LIBS_FF="$(call macro_libs,$(1)) $(call block_libs_ff,$(1))"

# the partitions' parasitics for their timing views: OpenROAD's extraction of the final DEF
# (flow/view_parasitics.tcl), the same as sign-off's, or with VIEW_PARASITICS = router the router's final
# extraction, which reads a partition's clock insertion about 10 ps earlier than sign-off's (runs/027).
# Release 1.0 was built with the router's. Defined before the stage inputs, which the stamp rules expand as
# they are read.
VIEW_PARASITICS ?= openroad
view_spef = $(B)/$(1)/$(if $(filter openroad,$(VIEW_PARASITICS)),6_views,6_final).spef

# inputs of each stage, by content
inputs_synth     = $(RTL_FILES) $(call sdc,$(1)) tools/synth.tcl $(call block_libs,$(1))
inputs_floorplan = $(B)/$(1)/synth.v $(call sdc,$(1)) $(call shift_sdc,$(1)) $(call block_lefs,$(1)) \
                   flow/common.tcl flow/$(1).tcl flow/floorplan.tcl flow/floorplan_$(1).tcl flow/scan_swap.tcl
inputs_pdn       = $(B)/$(1)/1_floorplan.odb flow/common.tcl flow/$(1).tcl flow/pdn.tcl flow/pdn_$(if $(filter pms_top,$(1)),top,partition).tcl
inputs_place     = $(B)/$(1)/2_pdn.odb $(call sdc,$(1)) $(call shift_sdc,$(1)) $(call block_libs,$(1)) flow/common.tcl flow/$(1).tcl flow/place.tcl \
                   flow/scan_stitch.tcl flow/scan_ports.tcl $(RTL_DIR)/pms_pkg.sv $(SETTINGS_HOOK)
inputs_cts       = $(B)/$(1)/3_place.odb $(call sdc,$(1)) $(call shift_sdc,$(1)) $(call block_libs,$(1)) $(call block_libs_ff,$(1)) \
                   flow/common.tcl flow/$(1).tcl flow/cts.tcl flow/scan_enable_tree.tcl flow/port_clocks.tcl $(SETTINGS_HOOK)
inputs_grt       = $(B)/$(1)/4_cts.odb $(call sdc,$(1)) $(call shift_sdc,$(1)) flow/common.tcl flow/$(1).tcl flow/global_route.tcl flow/port_clocks.tcl $(SETTINGS_HOOK)
inputs_drt       = $(B)/$(1)/5_grt.odb $(call sdc,$(1)) $(call shift_sdc,$(1)) flow/common.tcl flow/$(1).tcl flow/detail_route.tcl $(SETTINGS_HOOK)
inputs_eco       = $(B)/$(1)/5_drt.odb $(call sdc,$(1)) $(call shift_sdc,$(1)) flow/common.tcl flow/$(1).tcl flow/eco.tcl \
                   flow/partition_inputs.tcl flow/scan_tree_span.tcl flow/shift_hold_routed.tcl $(ECO_HOOK) $(ECO_DRC_HOOK) \
                   $(SETTINGS_HOOK)
inputs_final     = $(B)/$(1)/5_eco.odb $(call sdc,$(1)) $(call shift_sdc,$(1)) flow/common.tcl flow/$(1).tcl flow/final.tcl
inputs_gds       = $(B)/$(1)/6_final.def $(call block_lefs,$(1)) $(call block_gds,$(1)) flow/merge_gds.py
inputs_views     = $(B)/$(1)/6_final.def $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) $(call block_lefs,$(1)) flow/view_parasitics.tcl
inputs_abstract  = $(B)/$(1)/6_final.odb $(call view_spef,$(1)) $(call sdc,$(1)) flow/common.tcl flow/abstract.tcl
inputs_picture   = $(B)/$(1)/3_place.def $(call block_lefs,$(1)) flow/picture.tcl
inputs_equiv_synth = $(B)/$(1)/synth.v $(RTL_FILES) tools/tools.mk
inputs_equiv_final = $(B)/$(1)/6_final.v $(B)/$(1)/synth.v $(B)/$(1)/equiv_synth/passed tools/tools.mk \
                     scripts/drop_outputs.py
inputs_check     = $(B)/$(1)/3_place.def $(call block_lefs,$(1)) $(RTL_DIR)/pms_pkg.sv flow/$(1).tcl \
                   scripts/check_floorplan.tcl

level_of = $(word 1,$(subst /, ,$(1)))

.PHONY: all place cts grt route eco final gds synth floorplan pdn pictures check equiv equiv-synth check-stage FORCE clean
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

all: gds $(foreach p,$(PARTITIONS),abstract-$(p)) pictures check equiv

synth:     $(foreach l,$(LEVELS),synth-$(l))
floorplan: $(foreach l,$(LEVELS),floorplan-$(l))
pdn:       $(foreach l,$(LEVELS),pdn-$(l))
place:     $(foreach l,$(LEVELS),place-$(l))
cts:       $(foreach l,$(LEVELS),cts-$(l))
grt:       $(foreach l,$(LEVELS),grt-$(l))
route:     $(foreach l,$(LEVELS),route-$(l))
eco:       $(foreach l,$(LEVELS),eco-$(l))
final:     $(foreach l,$(LEVELS),final-$(l))
gds:       $(foreach l,$(LEVELS),gds-$(l))
pictures:  $(foreach l,$(LEVELS),picture-$(l) picture-routed-$(l))
check:     $(foreach l,$(LEVELS),check-$(l))
equiv:     $(foreach l,$(LEVELS),equiv-$(l))
equiv-synth: $(foreach l,$(LEVELS),equiv-synth-$(l))

$(foreach l,$(LEVELS),$(eval synth-$(l): $(B)/$(l)/synth.v))
$(foreach l,$(LEVELS),$(eval floorplan-$(l): $(B)/$(l)/1_floorplan.odb))
$(foreach l,$(LEVELS),$(eval pdn-$(l): $(B)/$(l)/2_pdn.odb))
$(foreach l,$(LEVELS),$(eval place-$(l): $(B)/$(l)/3_place.odb))
$(foreach l,$(LEVELS),$(eval cts-$(l): $(B)/$(l)/4_cts.odb))
$(foreach l,$(LEVELS),$(eval grt-$(l): $(B)/$(l)/5_grt.odb))
$(foreach l,$(LEVELS),$(eval route-$(l): $(B)/$(l)/5_drt.odb))
$(foreach l,$(LEVELS),$(eval eco-$(l): $(B)/$(l)/5_eco.odb))
$(foreach l,$(LEVELS),$(eval final-$(l): $(B)/$(l)/6_final.odb))
$(foreach l,$(LEVELS),$(eval gds-$(l): $(B)/$(l)/6_final.gds))
$(foreach l,$(LEVELS),$(eval picture-$(l): doc/images/$(l)_place.png))
$(foreach l,$(LEVELS),$(eval picture-routed-$(l): doc/images/$(l)_routed.png))
$(foreach l,$(LEVELS),$(eval check-$(l): $(B)/$(l)/reports/check_floorplan.rpt))
$(foreach l,$(PARTITIONS),$(eval abstract-$(l): $(B)/$(l)/$(l).lef))
$(foreach l,$(LEVELS),$(eval equiv-synth-$(l): $(B)/$(l)/equiv_synth/passed))
$(foreach l,$(LEVELS),$(eval equiv-$(l): $(B)/$(l)/equiv_final/passed))
.PHONY: $(foreach s,synth floorplan pdn place cts grt route eco final gds picture picture-routed check abstract equiv equiv-synth,$(foreach l,$(LEVELS),$(s)-$(l)))

# a stamp holds the checksums of a stage's inputs and changes only with their content
define stamp_rule
$(B)/$(1)/$(2).inputs: $$(call inputs_$(2),$(1)) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@sha256sum $$(call inputs_$(2),$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach l,$(LEVELS),$(foreach s,synth floorplan pdn place cts grt drt eco final gds views abstract picture check equiv_synth equiv_final,$(eval $(call stamp_rule,$(l),$(s)))))

$(B)/%/synth.v: $(B)/%/synth.inputs
	$(call synthesize,$*,$(RTL_FILES),$(call sdc,$*),$(call blackboxes,$*),$(call macro_libs,$*) $(call block_libs,$*))

$(B)/%/1_floorplan.odb: $(B)/%/floorplan.inputs
	$(call run_stage,$*,flow/floorplan.tcl,1_floorplan,$(call stage_env,$*))

$(B)/%/2_pdn.odb: $(B)/%/pdn.inputs
	$(call run_stage,$*,flow/pdn.tcl,2_pdn,$(call stage_env,$*))

$(B)/%/3_place.odb $(B)/%/3_place.def $(B)/%/3_place.v: $(B)/%/place.inputs
	$(call run_stage,$*,flow/place.tcl,3_place,$(call stage_env,$*))

$(B)/%/4_cts.odb: $(B)/%/cts.inputs
	$(call run_stage,$*,flow/cts.tcl,4_cts,$(call stage_env,$*))

$(B)/%/5_grt.odb: $(B)/%/grt.inputs
	$(call run_stage,$*,flow/global_route.tcl,5_grt,$(call stage_env,$*))

$(B)/%/5_drt.odb: $(B)/%/drt.inputs
	$(call run_stage,$*,flow/detail_route.tcl,5_drt,$(call stage_env,$*))

$(B)/%/5_eco.odb $(B)/%/5_eco.def: $(B)/%/eco.inputs
	$(call run_stage,$*,flow/eco.tcl,5_eco,$(call stage_env,$*) ECO_HOOK=$(ECO_HOOK) ECO_DRC_HOOK=$(ECO_DRC_HOOK))

$(B)/%/6_final.odb $(B)/%/6_final.def $(B)/%/6_final.v $(B)/%/6_final.spef: $(B)/%/final.inputs
	$(call run_stage,$*,flow/final.tcl,6_final,$(call stage_env,$*))

# the layout streamed with the kit's cell layouts and layer map, partitions merged at the top
$(B)/%/6_final.gds: $(B)/%/gds.inputs
	@echo "6_gds $*"
	@$(PYTHON_EXE) flow/merge_gds.py --def $(B)/$*/6_final.def --top $* --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$*) $(call block_lefs,$*) \
	  --gds $(CELL_GDS) $(call block_gds,$*) --blocks $(call blackboxes,$*) \
	  --out $@.tmp > $(B)/$*/logs/6_gds.log 2>&1
	@mv $@.tmp $@

$(B)/%/6_views.spef: $(B)/%/views.inputs
	@echo "6_views $*"
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(call macro_lefs,$*) $(call block_lefs,$*)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_DEF=$(B)/$*/6_final.def VIEW_SPEF=$@.tmp /usr/bin/time -f "%e s wall, %M kB peak" -o $(B)/$*/logs/6_views.time \
	  openroad -exit -no_splash -threads 1 -log $(B)/$*/logs/6_views.log flow/view_parasitics.tcl > /dev/null
	@grep -q "^view_parasitics: done" $(B)/$*/logs/6_views.log || { echo "6_views $*: FAIL, see $(B)/$*/logs/6_views.log"; exit 1; }
	@mv $@.tmp $@

# the abstract and a timing view for each corner, from the routed layout
$(B)/%.lef $(B)/%_SS.lib $(B)/%_TT.lib $(B)/%_FF.lib: $(B)/$$(call level_of,$$*)/abstract.inputs
	$(call run_stage,$(call level_of,$*),flow/abstract.tcl,6_abstract_SS,$(call abstract_env,$(call level_of,$*),SS))
	$(call run_stage,$(call level_of,$*),flow/abstract.tcl,6_abstract_TT,$(call abstract_env,$(call level_of,$*),TT))
	$(call run_stage,$(call level_of,$*),flow/abstract.tcl,6_abstract_FF,$(call abstract_env,$(call level_of,$*),FF))

doc/images/%_place.png: $(B)/%/picture.inputs
	@mkdir -p $(@D)
	@echo "picture $*"
	@$(FLOW_ENV) LEVEL=$* $(call stage_env,$*) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) -log $(B)/$*/logs/picture.log flow/picture.tcl > /dev/null

# the routed layout after the ECO stage, before fill, whose cells would cover the view
doc/images/%_routed.png: $(B)/%/5_eco.def flow/picture.tcl
	@mkdir -p $(@D)
	@echo "picture $* routed"
	@$(FLOW_ENV) LEVEL=$* $(call stage_env,$*) PICTURE_STAGE=5_eco PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) -log $(B)/$*/logs/picture_routed.log flow/picture.tcl > /dev/null

# the synthesized netlist against the RTL, and the final netlist against the synthesized one
clocks = clk $(if $(filter pms_top,$(1)),pclk)
$(B)/%/equiv_synth/passed: $(B)/%/equiv_synth.inputs
	$(call equivalence,$*,$(RTL_FILES),$(call blackboxes,$*),$(call macro_libs,$*),$(call clocks,$*))

$(B)/%/equiv_final/passed: $(B)/%/equiv_final.inputs
	$(call equivalence_step,$*,$(call macro_libs,$*) $(call block_libs,$*),$(call clocks,$*),$(B)/$*/6_final.v,equiv_final)

$(B)/%/reports/check_floorplan.rpt: $(B)/%/check.inputs
	@echo "check_floorplan $*"
	@$(FLOW_ENV) LEVEL=$* $(call stage_env,$*) \
	  openroad -exit -no_splash -log $(B)/$*/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null

# the floorplan check on another DEF in a level's build folder: make check-stage LEVEL=pms_bank STAGE=1_floorplan
check-stage:
	@$(FLOW_ENV) LEVEL=$(LEVEL) CHECK_STAGE=$(STAGE) $(call stage_env,$(LEVEL)) \
	  openroad -exit -no_splash -log $(B)/$(LEVEL)/logs/check_$(STAGE).log scripts/check_floorplan.tcl > /dev/null

clean:
	rm -rf $(foreach l,$(LEVELS),$(B)/$(l))

# the project's own checks and the commit models
include checks.mk
include model/murphi/Makefile

# landing checks: the test command of the README, run by continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh
include signoff.mk
include timing.mk
include handoff.mk
include acceptance.mk
