# hand-off views of every level, from its final layout, and their read-backs

HANDOFF_DIR     ?= $(B)/handoff
HANDOFF_SRC     ?= $(B)
HANDOFF_SIGNOFF ?= signoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_JOBS    ?= 3
HANDOFF_TOP_JOBS ?= 1
HANDOFF_THREADS ?= 4

# read-back bounds in ps (Integration notes, Hand-off views). The checks take the router's own timing of the
# netlist and parasitics: the final report's paths within HANDOFF_FLOW_TOLERANCE, and each port of a timing view
# between HANDOFF_PESSIMISM below and HANDOFF_OPTIMISM above the netlist. OpenSTA's timing of the same netlist is
# reported against the STA_ bounds, and a figure outside them is listed as open.
HANDOFF_FLOW_TOLERANCE ?= 1.0
HANDOFF_OPTIMISM       ?= 1.0
HANDOFF_PESSIMISM      ?= 2.0
HANDOFF_STA_FLOW_TOLERANCE ?= 10.0
HANDOFF_STA_OPTIMISM       ?= 1.0
HANDOFF_STA_PESSIMISM      ?= 15.0

$(HANDOFF_DIR)/%: override THREADS := $(HANDOFF_THREADS)

# the commit, marked when the scripts or constraints that make the views differ from it
HANDOFF_SCRIPTS := handoff.mk scripts/handoff tools/tools.mk constraints flow/common.tcl
handoff_commit := $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- $(HANDOFF_SCRIPTS) || echo "+changes")

.PHONY: handoff handoff-views handoff-readback handoff-fault handoff-tied-inputs $(foreach l,$(LEVELS),handoff-$(l) handoff-readback-$(l))

handoff: handoff-views
	@$(MAKE) --no-print-directory -k handoff-readback

# the partitions side by side, then the top alone, whose sessions take several GB each
handoff-views:
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(foreach p,$(PARTITIONS),handoff-$(p))
	@$(MAKE) --no-print-directory -j 1 handoff-pms_top

# inputs
# one copy of each final layout, which every session reads, because the levels' build folders are rewritten by
# every run of their flow. The copy never asks for the layout to be rebuilt: it takes what the build folder holds.
handoff_input_files = 6_final.odb 6_final.spef 6_final.gds 6_final.def gds.inputs final.inputs reports/6_final.txt \
  reports/6_final_corners.txt

$(HANDOFF_DIR)/inputs/%: FORCE
	@test -f $(HANDOFF_SRC)/$* || { echo "handoff inputs: FAIL no $(HANDOFF_SRC)/$*"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ "$$(stat -c '%Y %s' $@)" != "$$(stat -c '%Y %s' $(HANDOFF_SRC)/$*)" ]; then \
	  cp -p $(HANDOFF_SRC)/$* $@.tmp && mv $@.tmp $@; fi

# the parasitics that a level's views are written from, and that its read-back times the netlist with: at a
# partition those of the flow's own timing views (VIEW_PARASITICS), which the top is built and timed against;
# at the top the final stage's extraction
handoff_parasitics = $(if $(filter $(1),$(PARTITIONS)),$(notdir $(call view_spef,$(1))),6_final.spef)
handoff_own_parasitics = $(filter-out 6_final.spef,$(call handoff_parasitics,$(1)))
$(foreach l,$(LEVELS),$(if $(call handoff_own_parasitics,$(l)),$(eval $(HANDOFF_DIR)/inputs/$(l)/inputs.txt: \
  $(HANDOFF_DIR)/inputs/$(l)/$(call handoff_own_parasitics,$(l)) $(HANDOFF_DIR)/inputs/$(l)/views.inputs)))

$(foreach l,$(LEVELS),$(HANDOFF_DIR)/inputs/$(l)/inputs.txt): $(HANDOFF_DIR)/inputs/%/inputs.txt: \
  $(foreach f,$(handoff_input_files),$(HANDOFF_DIR)/inputs/%/$(f)) scripts/handoff/inputs.py $(call sdc,%) $(call shift_sdc,%)
	@$(PYTHON_EXE) scripts/handoff/inputs.py --level $* --folder $(@D) --source $(HANDOFF_SRC)/$* \
	  --sdc $(call sdc,$*) $(call shift_sdc,$*) --parasitics $(call handoff_parasitics,$*) > $@.tmp
	@mv $@.tmp $@

# views written from the layout
handoff_in        = $(HANDOFF_DIR)/inputs/$(1)
handoff_out       = $(HANDOFF_DIR)/$(1)
handoff_sdc_files = func $(call sdc,$(1)) shift $(call shift_sdc,$(1))
# a timing view of mode func is LEVEL_CORNER.lib, of mode shift LEVEL_shift_CORNER.lib
handoff_view = $(1)$(if $(filter-out func,$(2)),_$(2))_$(3)
handoff_block_libs = $(foreach p,$(if $(filter pms_top,$(1)),$(PARTITIONS)),$(HANDOFF_DIR)/$(p)/$(call handoff_view,$(p),$(or $(3),func),$(2)).lib)
handoff_block_lefs = $(foreach p,$(if $(filter pms_top,$(1)),$(PARTITIONS)),$(HANDOFF_DIR)/$(p)/$(p).lef)
handoff_env = HANDOFF_SRC=$(abspath $(HANDOFF_DIR)/inputs) HANDOFF_OUT=$(abspath $(HANDOFF_DIR)) \
  HANDOFF_PARASITICS=$(call handoff_parasitics,$(1)) \
  HANDOFF_SDC_FILES="$(call handoff_sdc_files,$(1))" \
  MACRO_LIBS="$(call macro_libs,$(1)) $(call handoff_block_libs,$(1),SS)" \
  MACRO_LIBS_FF="$(call macro_libs,$(1)) $(call handoff_block_libs,$(1),FF)"
handoff_layout_files = $(addprefix $(call handoff_out,$(1))/,$(1).v $(1)_pg.v $(1)_func.sdc work/$(1).lef work/pins.tsv)
handoff_view_inputs = $(call handoff_in,$(1))/inputs.txt scripts/handoff/views.tcl flow/common.tcl flow/$(1).tcl \
  $(call sdc,$(1)) $(call shift_sdc,$(1))

define handoff_level_rules
$(call handoff_layout_files,$(1)) &: $(call handoff_view_inputs,$(1)) $(call handoff_block_libs,$(1),SS) \
  $(call handoff_block_libs,$(1),FF)
	$$(call run_stage_logged,$(1),scripts/handoff/views.tcl,$(call handoff_out,$(1))/logs,handoff_layout,$(call handoff_env,$(1)) HANDOFF_TASK=layout)

$(call handoff_out,$(1))/$(1)_shift.sdc: $(call handoff_view_inputs,$(1)) $(call handoff_block_libs,$(1),SS) \
  $(call handoff_block_libs,$(1),FF)
	$$(call run_stage_logged,$(1),scripts/handoff/views.tcl,$(call handoff_out,$(1))/logs,handoff_shift,$(call handoff_env,$(1)) HANDOFF_TASK=mode HANDOFF_MODE=shift)

# mode func's constraints as read on the final stage's parasitics, for the read-back of the final report's paths
# where the views come from other parasitics: port delays count from the mean clock arrival that the final stage saw
$(call handoff_out,$(1))/work/$(1)_func_final.sdc: $(call handoff_view_inputs,$(1)) $(call handoff_block_libs,$(1),SS) \
  $(call handoff_block_libs,$(1),FF)
	$$(call run_stage_logged,$(1),scripts/handoff/views.tcl,$(call handoff_out,$(1))/logs,handoff_func_final,$(call handoff_env,$(1)) HANDOFF_TASK=mode HANDOFF_MODE=func HANDOFF_PARASITICS=6_final.spef HANDOFF_SDC_OUT=$$(abspath $$@))

$(foreach c,$(HANDOFF_CORNERS),$(foreach m,$(HANDOFF_MODES),
$(call handoff_out,$(1))/$(call handoff_view,$(1),$(m),$(c)).lib: $(call handoff_view_inputs,$(1)) $(call handoff_block_libs,$(1),$(c),$(m))
	$$(call run_stage_logged,$(1),scripts/handoff/views.tcl,$(call handoff_out,$(1))/logs,handoff_timing_$(m)_$(c),$(call handoff_env,$(1)) HANDOFF_TASK=timing HANDOFF_MODE=$(m) $(call corner_env,$(1),$(c)) MACRO_LIBS="$(call macro_libs,$(1)) $(call handoff_block_libs,$(1),$(c),$(m))")
)

# the kit has one extraction corner, so each corner's parasitics are the one extraction that the views come from
$(call handoff_out,$(1))/$(1)_$(c).spef: $(call handoff_in,$(1))/inputs.txt
	@cp $(call handoff_in,$(1))/$(call handoff_parasitics,$(1)) $$@.tmp && mv $$@.tmp $$@
)

$(call handoff_out,$(1))/$(1).lef: $(call handoff_out,$(1))/work/$(1).lef $(call handoff_out,$(1))/work/pins.tsv \
  scripts/handoff/abstract.py
	@$(PYTHON_EXE) scripts/handoff/abstract.py --lef $(call handoff_out,$(1))/work/$(1).lef \
	  --pins $(call handoff_out,$(1))/work/pins.tsv --out $$@.tmp > $(call handoff_out,$(1))/logs/abstract.log
	@mv $$@.tmp $$@

$(call handoff_out,$(1))/$(1).gds: $(call handoff_in,$(1))/inputs.txt $(call handoff_out,$(1))/work/pins.tsv scripts/handoff/gds.py \
  $(foreach p,$(call blackboxes,$(1)),$(call handoff_out,$(p))/$(p).gds)
	@$(PYTHON_EXE) scripts/handoff/gds.py --gds $(call handoff_in,$(1))/6_final.gds --top $(1) \
	  --pins $(call handoff_out,$(1))/work/pins.tsv \
	  $(if $(call blackboxes,$(1)),--blocks $(foreach p,$(call blackboxes,$(1)),$(p)=$(call handoff_out,$(p))/$(p).gds)) \
	  > $(call handoff_out,$(1))/logs/gds.log 2>&1 || { cat $(call handoff_out,$(1))/logs/gds.log; false; }
	@cp $(call handoff_in,$(1))/6_final.gds $$@.tmp && mv $$@.tmp $$@

$(call handoff_out,$(1))/$(1)_pins.csv $(call handoff_out,$(1))/$(1)_budgets.csv &: $(call handoff_out,$(1))/work/pins.tsv \
  $(foreach m,$(HANDOFF_MODES),$(call handoff_out,$(1))/$(1)_$(m).sdc) scripts/handoff/tables.py $(HANDOFF_SIGNOFF)/$(1).toml
	@$(PYTHON_EXE) scripts/handoff/tables.py --level $(1) --pins $(call handoff_out,$(1))/work/pins.tsv \
	  $(foreach m,$(HANDOFF_MODES),--sdc $(m)=$(call handoff_out,$(1))/$(1)_$(m).sdc) \
	  --signoff $(HANDOFF_SIGNOFF)/$(1).toml --out $(call handoff_out,$(1)) > $(call handoff_out,$(1))/logs/tables.log
	@cat $(call handoff_out,$(1))/logs/tables.log

handoff_views_$(1) = $(addprefix $(call handoff_out,$(1))/$(1),.gds .lef .v _pg.v $(foreach m,$(HANDOFF_MODES),_$(m).sdc) \
  $(foreach c,$(HANDOFF_CORNERS),_$(c).spef)) \
  $(foreach c,$(HANDOFF_CORNERS),$(foreach m,$(HANDOFF_MODES),$(call handoff_out,$(1))/$(call handoff_view,$(1),$(m),$(c)).lib))

$(call handoff_out,$(1))/manifest.txt: $$(handoff_views_$(1)) $(addprefix $(call handoff_out,$(1))/$(1),_pins.csv _budgets.csv) \
  scripts/handoff/manifest.py
	@$(PYTHON_EXE) scripts/handoff/manifest.py --level $(1) --folder $(call handoff_out,$(1)) \
	  --inputs $(call handoff_in,$(1))/inputs.txt --commit "$(handoff_commit)" \
	  --parasitics $(call handoff_parasitics,$(1)) > $$@.tmp
	@mv $$@.tmp $$@

handoff-$(1): $(call handoff_out,$(1))/manifest.txt
endef
$(foreach l,$(LEVELS),$(eval $(call handoff_level_rules,$(l))))

# read-backs
# each view is read by another tool than the one that wrote it: the abstract and the netlists are linked in
# OpenROAD, the timing views and parasitics timed in OpenSTA, and the GDS read by KLayout before it is copied.
# The router times the same netlist and parasitics again, as the reference that the timing views are judged by.
handoff_libs = $(LIBS_$(2)) $(call macro_libs,$(1)) $(call handoff_block_libs,$(1),$(2),$(or $(3),func))
handoff_obstructed = $(if $(filter pms_top,$(1)),M1 M2 M3 M4 M5 M6 M7,M1 M2 M3 M4 M5 M6)
handoff_clocks = clk $(if $(filter pms_top,$(1)),pclk)
handoff_timers = sta -no_splash -exit
handoff_router = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# $(call handoff_sta,LEVEL,KIND,TOP,NETLIST,SDC,LIBS,OUT,ENVIRONMENT,TIMER)
define handoff_sta
	@mkdir -p $(dir $(7))
	@READBACK_KIND=$(2) READBACK_TOP=$(3) READBACK_NETLIST=$(4) READBACK_SDC=$(5) READBACK_LIBS="$(6)" \
	  READBACK_OUT=$(7).tmp $(8) $(or $(9),$(handoff_timers)) scripts/handoff/readback_timing.tcl > $(7).log 2>&1; \
	  status=$$$$?; grep "^readback_timing" $(7).log | sed "s|^|$(1) $$$$(basename $(7) .txt) |"; \
	  if [ $$$$status -ne 0 ] || ! grep -q "^readback_timing: $(2) done" $(7).log; then \
	    echo "$(1) readback_timing $(2): FAIL exit $$$$status, see $(7).log"; exit 1; fi
	@mv $(7).tmp $(7)
	@if [ -f $(7).tmp.figures ]; then mv $(7).tmp.figures $(7).figures; fi
endef

# $(call handoff_link,LEVEL,TASK,NETLIST,LEFS,LIBS,OUT,ENVIRONMENT)
define handoff_link
	@mkdir -p $(dir $(6))
	@LEVEL=$(1) READBACK_TASK=$(2) READBACK_NETLIST=$(3) READBACK_LEFS="$(4)" READBACK_LIBS="$(5)" \
	  READBACK_LEF=$(call handoff_out,$(1))/$(1).lef READBACK_LAYERS="$(call handoff_obstructed,$(1))" \
	  READBACK_PINS=$(call handoff_out,$(1))/work/pins.tsv READBACK_OUT=$(6).tmp TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" $(7) \
	  openroad -exit -no_splash -threads 1 -log $(6).log scripts/handoff/readback_link.tcl > /dev/null 2>&1; \
	  status=$$$$?; if [ -f $(6).tmp ]; then sed 's/^/$(1) /' $(6).tmp; fi; \
	  if [ $$$$status -ne 0 ] || [ ! -f $(6).tmp ]; then echo "$(1) readback_link $(2): FAIL exit $$$$status, see $(6).log"; exit 1; fi
	@mv $(6).tmp $(6)
endef

define handoff_readback_rules
handoff_lefs_$(1) = $(call macro_lefs,$(1)) $(call handoff_block_lefs,$(1)) $(call handoff_out,$(1))/$(1).lef

$(call handoff_out,$(1))/readback/link.rpt: $$(handoff_views_$(1)) scripts/handoff/readback_link.tcl \
  $(call handoff_out,$(1))/readback/boundary_func_SS.sdc
	@rm -f $$@
	$(call handoff_link,$(1),netlist,$(call handoff_out,$(1))/$(1).v,$$(handoff_lefs_$(1)),$(call handoff_libs,$(1),SS),$$@.netlist)
	$(call handoff_link,$(1),supply,$(call handoff_out,$(1))/$(1)_pg.v,$$(handoff_lefs_$(1)),$(call handoff_libs,$(1),SS),$$@.supply)
	$(call handoff_link,$(1),wrapper,$(call handoff_out,$(1))/readback/wrapper_func_SS.v,$$(handoff_lefs_$(1)),$(call handoff_out,$(1))/$(1)_SS.lib,$$@.wrapper,READBACK_CORNER=SS)
	@cat $$@.netlist $$@.supply $$@.wrapper > $$@

$(foreach c,$(HANDOFF_CORNERS),
$(call handoff_out,$(1))/readback/paths_$(c).tsv: $(call handoff_out,$(1))/$(1)_func.sdc $(call handoff_in,$(1))/inputs.txt \
  scripts/handoff/compare.py
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) scripts/handoff/compare.py endpoints --report $(call handoff_in,$(1))/reports/6_final.txt \
	  --corners $(call handoff_in,$(1))/reports/6_final_corners.txt --corner $(c) --sdc $$< --out $$@ > /dev/null

$(call handoff_out,$(1))/readback/final_paths_$(c).tsv: $(call handoff_out,$(1))/work/$(1)_func_final.sdc \
  $(call handoff_in,$(1))/inputs.txt scripts/handoff/compare.py
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) scripts/handoff/compare.py endpoints --report $(call handoff_in,$(1))/reports/6_final.txt \
	  --corners $(call handoff_in,$(1))/reports/6_final_corners.txt --corner $(c) --sdc $$< --out $$@ > /dev/null
$(foreach m,$(HANDOFF_MODES),
$(call handoff_readback_corner,$(1),$(m),$(c),$(call handoff_out,$(1))/readback,$(call handoff_out,$(1))/$(call handoff_view,$(1),$(m),$(c)).lib)))

handoff-readback-$(1): $(call handoff_out,$(1))/readback/link.rpt \
  $(foreach c,$(HANDOFF_CORNERS),$(foreach m,$(HANDOFF_MODES),$(call handoff_out,$(1))/readback/timing_$(m)_$(c).rpt))
endef

# the final report's paths (mode func) are timed in the netlist sessions when these read the final stage's
# parasitics, and in two sessions of their own when the views come from others
handoff_inline_paths = $(and $(filter func,$(2)),$(if $(call handoff_own_parasitics,$(1)),,inline))
handoff_paths_sessions = $(if $(and $(filter func,$(2)),$(call handoff_own_parasitics,$(1))),$(4)/final_paths_$(2)_$(3).txt \
  $(4)/router_final_paths_$(2)_$(3).txt)

# $(call handoff_readback_corner,LEVEL,MODE,CORNER,FOLDER,VIEW): the timing view of one mode and corner, timed
# through a wrapper in OpenSTA, against the netlist and parasitics timed by the router and by OpenSTA. Only mode
# func has paths of the final report.
define handoff_readback_corner
$(4)/boundary_$(2)_$(3).sdc: $(5) $(call handoff_out,$(1))/$(1).v scripts/handoff/boundary.py
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) scripts/handoff/boundary.py --sdc $(call handoff_out,$(1))/work/$(1)_$(2)_view_$(3).sdc \
	  --netlist $(call handoff_out,$(1))/$(1).v --top $(1) --out-sdc $$@ --out-wrapper $(4)/wrapper_$(2)_$(3).v \
	  > $(4)/boundary_$(2)_$(3).log

$(4)/netlist_$(2)_$(3).txt: $$(handoff_views_$(1)) $(if $(call handoff_inline_paths,$(1),$(2)),$(4)/paths_$(3).tsv) scripts/handoff/readback_timing.tcl
	$(call handoff_sta,$(1),netlist,$(1),$(call handoff_out,$(1))/$(1).v,$(call handoff_out,$(1))/$(1)_$(2).sdc,$(call handoff_libs,$(1),$(3),$(2)),$$@,READBACK_SPEF=$(call handoff_out,$(1))/$(1)_$(3).spef $(if $(call handoff_inline_paths,$(1),$(2)),READBACK_PATHS=$(4)/paths_$(3).tsv) READBACK_PORTS="$$$$(cat $(call handoff_out,$(1))/work/$(1)_$(2)_view_$(3).left_out)")

$(4)/router_netlist_$(2)_$(3).txt: $$(handoff_views_$(1)) $(if $(call handoff_inline_paths,$(1),$(2)),$(4)/paths_$(3).tsv) scripts/handoff/readback_timing.tcl
	$(call handoff_sta,$(1),netlist,$(1),-,$(call handoff_out,$(1))/$(1)_$(2).sdc,$(call handoff_libs,$(1),$(3),$(2)),$$@,READBACK_DB=$(call handoff_in,$(1))/6_final.odb READBACK_SPEF=$(call handoff_out,$(1))/$(1)_$(3).spef $(if $(call handoff_inline_paths,$(1),$(2)),READBACK_PATHS=$(4)/paths_$(3).tsv) READBACK_PORTS="$$$$(cat $(call handoff_out,$(1))/work/$(1)_$(2)_view_$(3).left_out)",$$(handoff_router))

# the final report's paths on the final stage's parasitics and constraints as read on them, where the views come
# from others
$(4)/final_paths_$(2)_$(3).txt: $$(handoff_views_$(1)) $(4)/final_paths_$(3).tsv scripts/handoff/readback_timing.tcl
	$(call handoff_sta,$(1),netlist,$(1),$(call handoff_out,$(1))/$(1).v,$(call handoff_out,$(1))/work/$(1)_func_final.sdc,$(call handoff_libs,$(1),$(3),$(2)),$$@,READBACK_SPEF=$(call handoff_in,$(1))/6_final.spef READBACK_PATHS=$(4)/final_paths_$(3).tsv)

$(4)/router_final_paths_$(2)_$(3).txt: $$(handoff_views_$(1)) $(4)/final_paths_$(3).tsv scripts/handoff/readback_timing.tcl
	$(call handoff_sta,$(1),netlist,$(1),-,$(call handoff_out,$(1))/work/$(1)_func_final.sdc,$(call handoff_libs,$(1),$(3),$(2)),$$@,READBACK_DB=$(call handoff_in,$(1))/6_final.odb READBACK_SPEF=$(call handoff_in,$(1))/6_final.spef READBACK_PATHS=$(4)/final_paths_$(3).tsv,$$(handoff_router))

$(4)/boundary_$(2)_$(3).txt: $$(handoff_views_$(1)) $(4)/boundary_$(2)_$(3).sdc scripts/handoff/readback_timing.tcl
	$(call handoff_sta,$(1),boundary,$(1),$(call handoff_out,$(1))/$(1).v,$(4)/boundary_$(2)_$(3).sdc,$(call handoff_libs,$(1),$(3),$(2)),$$@,READBACK_SPEF=$(call handoff_out,$(1))/$(1)_$(3).spef)

$(4)/router_boundary_$(2)_$(3).txt: $$(handoff_views_$(1)) $(4)/boundary_$(2)_$(3).sdc scripts/handoff/readback_timing.tcl
	$(call handoff_sta,$(1),boundary,$(1),-,$(4)/boundary_$(2)_$(3).sdc,$(call handoff_libs,$(1),$(3),$(2)),$$@,READBACK_DB=$(call handoff_in,$(1))/6_final.odb READBACK_SPEF=$(call handoff_out,$(1))/$(1)_$(3).spef,$$(handoff_router))

$(4)/model_$(2)_$(3).txt: $(5) $(4)/boundary_$(2)_$(3).sdc scripts/handoff/readback_timing.tcl
	$(call handoff_sta,$(1),model,$(1)_wrapper,$(4)/wrapper_$(2)_$(3).v,$(4)/boundary_$(2)_$(3).sdc,$(5),$$@)

$(4)/timing_$(2)_$(3).rpt: $(addprefix $(4)/,netlist_$(2)_$(3).txt router_netlist_$(2)_$(3).txt boundary_$(2)_$(3).txt \
  router_boundary_$(2)_$(3).txt model_$(2)_$(3).txt) $(call handoff_paths_sessions,$(1),$(2),$(3),$(4)) scripts/handoff/compare.py
	@rm -f $$@ $$@.tmp
	@$(PYTHON_EXE) scripts/handoff/compare.py judge --mode $(2) --corner $(3) \
	  --netlist $(4)/netlist_$(2)_$(3).txt --router-netlist $(4)/router_netlist_$(2)_$(3).txt \
	  $(if $(filter func,$(2)),--paths $(4)/$(if $(call handoff_paths_sessions,$(1),$(2),$(3),$(4)),final_)paths_$(3).tsv) \
	  --final $(call handoff_in,$(1))/reports/6_final.txt \
	  $(if $(call handoff_paths_sessions,$(1),$(2),$(3),$(4)),--paths-netlist $(4)/final_paths_$(2)_$(3).txt \
	    --router-paths-netlist $(4)/router_final_paths_$(2)_$(3).txt) \
	  --boundary $(4)/boundary_$(2)_$(3).txt --router $(4)/router_boundary_$(2)_$(3).txt \
	  --boundary-figures $(4)/router_boundary_$(2)_$(3).txt.figures --boundary-sdc $(4)/boundary_$(2)_$(3).sdc \
	  --left-out $(call handoff_out,$(1))/work/$(1)_$(2)_view_$(3).left_out \
	  --model $(4)/model_$(2)_$(3).txt --lib $(5) $(foreach k,$(call handoff_clocks,$(1)),--clock $(k)) \
	  --flow-tolerance $(HANDOFF_FLOW_TOLERANCE) --optimism $(HANDOFF_OPTIMISM) --pessimism $(HANDOFF_PESSIMISM) \
	  --sta-flow-tolerance $(HANDOFF_STA_FLOW_TOLERANCE) --sta-optimism $(HANDOFF_STA_OPTIMISM) \
	  --sta-pessimism $(HANDOFF_STA_PESSIMISM) --out $$@.tmp > $$@.log; \
	  status=$$$$?; sed 's/^/$(1) $(2) $(3) /' $$@.log; [ $$$$status -eq 0 ] && mv $$@.tmp $$@
endef

$(foreach l,$(LEVELS),$(eval $(call handoff_readback_rules,$(l))))

handoff-readback:
	@$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(foreach p,$(PARTITIONS),handoff-readback-$(p)); status=$$?; \
	  $(MAKE) --no-print-directory -k -j $(HANDOFF_TOP_JOBS) handoff-readback-pms_top || status=1; \
	  for level in $(LEVELS); do \
	    for report in link $(foreach c,$(HANDOFF_CORNERS),$(foreach m,$(HANDOFF_MODES),timing_$(m)_$(c))); do \
	      file=$(HANDOFF_DIR)/$$level/readback/$$report.rpt; \
	      if [ -f $$file ]; then grep -h "^PASS\|^FAIL\|^open" $$file | sed "s/^/$$level $$report /"; \
	      elif [ -f $$file.tmp ]; then grep -h "^PASS\|^FAIL\|^open" $$file.tmp | sed "s/^/$$level $$report /"; \
	      else echo "$$level $$report FAIL no report"; fi; \
	    done; \
	  done > $(HANDOFF_DIR)/readback.txt; \
	  echo; echo "read-back of the hand-off views, $(HANDOFF_DIR)/readback.txt:"; \
	  awk '{print $$1, $$2, $$3, $$4}' $(HANDOFF_DIR)/readback.txt | column -t; \
	  if grep -q " open " $(HANDOFF_DIR)/readback.txt; then echo; echo "open items:"; grep " open " $(HANDOFF_DIR)/readback.txt; fi; \
	  if grep -q " FAIL " $(HANDOFF_DIR)/readback.txt; then status=1; fi; exit $$status

# damaged views, each of which its read-back must refuse for its own reason: the top's abstract with M7 closed over
# the reserved tracks, as the router writes it, and with one piece of its M7 obstruction left out; the bank's
# abstract without the pin treq_valid, its SS Liberty view cut off halfway, its FF view in place of its SS view,
# its SS view said to leave out treq_valid, its parasitics without every 50th net, its GDS cut off halfway, and
# its GDS older than its database with the stamp of another DEF, and its view parasitics with the stamp of another DEF
handoff_fault_dir = $(HANDOFF_DIR)/fault
handoff_fault_bank = $(call handoff_out,pms_bank)
handoff_fault_paths = $(call handoff_paths_sessions,pms_bank,func,SS,$(handoff_fault_bank)/readback)
handoff_fault_paths_tsv = $(if $(handoff_fault_paths),$(handoff_fault_bank)/readback/final_paths_SS.tsv)
handoff_fault_readback = $(addprefix $(handoff_fault_bank)/readback/,netlist_func_SS.txt router_netlist_func_SS.txt \
  boundary_func_SS.txt router_boundary_func_SS.txt boundary_func_SS.sdc paths_SS.tsv model_func_SS.txt) $(handoff_fault_paths) \
  $(handoff_fault_paths_tsv)

# $(call handoff_fault_judge,NAME,MODEL,LEFT OUT): the bank's SS read-back judged with a model timing and a list
# of ports left out of the view
define handoff_fault_judge
	@! $(PYTHON_EXE) scripts/handoff/compare.py judge --mode func --corner SS \
	  --netlist $(handoff_fault_bank)/readback/netlist_func_SS.txt \
	  --router-netlist $(handoff_fault_bank)/readback/router_netlist_func_SS.txt \
	  --paths $(handoff_fault_bank)/readback/$(if $(handoff_fault_paths),final_)paths_SS.tsv \
	  --final $(call handoff_in,pms_bank)/reports/6_final.txt \
	  $(if $(handoff_fault_paths),--paths-netlist $(word 1,$(handoff_fault_paths)) --router-paths-netlist $(word 2,$(handoff_fault_paths))) \
	  --boundary $(handoff_fault_bank)/readback/boundary_func_SS.txt \
	  --router $(handoff_fault_bank)/readback/router_boundary_func_SS.txt \
	  --boundary-sdc $(handoff_fault_bank)/readback/boundary_func_SS.sdc --left-out $(3) --model $(2) \
	  --lib $(handoff_fault_bank)/pms_bank_SS.lib --clock clk \
	  --flow-tolerance $(HANDOFF_FLOW_TOLERANCE) --optimism $(HANDOFF_OPTIMISM) --pessimism $(HANDOFF_PESSIMISM) \
	  --sta-flow-tolerance $(HANDOFF_STA_FLOW_TOLERANCE) --sta-optimism $(HANDOFF_STA_OPTIMISM) \
	  --sta-pessimism $(HANDOFF_STA_PESSIMISM) --out $(handoff_fault_dir)/$(1).rpt > $(handoff_fault_dir)/$(1).log 2>&1 || \
	  { echo "handoff-fault: FAIL the read-back took $(1)"; false; }
endef

handoff_fault_top = $(call handoff_out,pms_top)

# $(call handoff_fault_abstract,NAME,LEF): the top's abstract alone through its read-back
define handoff_fault_abstract
	@! LEVEL=pms_top READBACK_TASK=abstract READBACK_LEFS="$(call handoff_block_lefs,pms_top) $(2)" READBACK_LIBS="" \
	  READBACK_LEF=$(2) READBACK_PINS=$(handoff_fault_top)/work/pins.tsv READBACK_LAYERS="$(call handoff_obstructed,pms_top)" \
	  READBACK_OUT=$(handoff_fault_dir)/$(1).rpt TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  openroad -exit -no_splash -threads 1 -log $(handoff_fault_dir)/$(1).log scripts/handoff/readback_link.tcl > /dev/null 2>&1 || \
	  { echo "handoff-fault: FAIL the top's abstract $(1) was read back"; false; }
endef

handoff-fault: handoff-pms_bank $(handoff_fault_readback) $(handoff_fault_top)/pms_top.lef
	@rm -rf $(handoff_fault_dir) && mkdir -p $(handoff_fault_dir)
	$(call handoff_fault_abstract,closed,$(handoff_fault_top)/work/pms_top.lef)
	@grep -q "^FAIL lef-reserved .* 2520 of 2520 reserved M7 tracks obstructed" $(handoff_fault_dir)/closed.rpt || \
	  { cat $(handoff_fault_dir)/closed.rpt; echo "handoff-fault: FAIL the closed abstract failed for another reason"; false; }
	@awk '/^    LAYER M7 ;$$/ { layer = 1 } /^    LAYER / && !/M7/ { layer = 0 } layer && /RECT/ && ++count == 100 { next } { print }' \
	  $(handoff_fault_top)/pms_top.lef > $(handoff_fault_dir)/pms_top.lef
	$(call handoff_fault_abstract,gap,$(handoff_fault_dir)/pms_top.lef)
	@grep -q "^FAIL lef-reserved .*0 of 2520 reserved M7 tracks obstructed, 1 gaps" $(handoff_fault_dir)/gap.rpt || \
	  { cat $(handoff_fault_dir)/gap.rpt; echo "handoff-fault: FAIL the abstract with a gap failed for another reason"; false; }
	@awk '/^  PIN treq_valid$$/ { skip = 1 } !skip { print } /^  END treq_valid$$/ { skip = 0 }' \
	  $(handoff_fault_bank)/pms_bank.lef > $(handoff_fault_dir)/pms_bank.lef
	@! LEVEL=pms_bank READBACK_TASK=netlist READBACK_NETLIST=$(handoff_fault_bank)/pms_bank.v \
	  READBACK_LEFS="$(call macro_lefs,pms_bank) $(handoff_fault_dir)/pms_bank.lef" READBACK_LIBS="$(call handoff_libs,pms_bank,SS)" \
	  READBACK_LEF=$(handoff_fault_dir)/pms_bank.lef READBACK_OUT=$(handoff_fault_dir)/lef.rpt TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  openroad -exit -no_splash -threads 1 -log $(handoff_fault_dir)/lef.log scripts/handoff/readback_link.tcl > /dev/null 2>&1 || \
	  { echo "handoff-fault: FAIL the abstract without treq_valid was read back"; false; }
	@grep -q "^FAIL netlist-ports .*treq_valid (INPUT in the netlist, none in the abstract)" $(handoff_fault_dir)/lef.rpt || \
	  { cat $(handoff_fault_dir)/lef.rpt; echo "handoff-fault: FAIL the abstract failed for another reason"; false; }
	@head -c $$(( $$(stat -c %s $(handoff_fault_bank)/pms_bank_SS.lib) / 2 )) $(handoff_fault_bank)/pms_bank_SS.lib \
	  > $(handoff_fault_dir)/pms_bank_SS.lib
	@! READBACK_KIND=model READBACK_TOP=pms_bank_wrapper READBACK_NETLIST=$(handoff_fault_bank)/readback/wrapper_func_SS.v \
	  READBACK_SDC=$(handoff_fault_bank)/readback/boundary_func_SS.sdc READBACK_LIBS=$(handoff_fault_dir)/pms_bank_SS.lib \
	  READBACK_OUT=$(handoff_fault_dir)/lib.txt sta -no_splash -exit scripts/handoff/readback_timing.tcl > $(handoff_fault_dir)/lib.log 2>&1 || \
	  { echo "handoff-fault: FAIL the cut Liberty view was read back"; false; }
	@grep -q "^readback_timing: FAIL liberty .*pms_bank_SS.lib" $(handoff_fault_dir)/lib.log || \
	  { tail -5 $(handoff_fault_dir)/lib.log; echo "handoff-fault: FAIL the Liberty view failed for another reason"; false; }
	@READBACK_KIND=model READBACK_TOP=pms_bank_wrapper READBACK_NETLIST=$(handoff_fault_bank)/readback/wrapper_func_SS.v \
	  READBACK_SDC=$(handoff_fault_bank)/readback/boundary_func_SS.sdc READBACK_LIBS=$(handoff_fault_bank)/pms_bank_FF.lib \
	  READBACK_OUT=$(handoff_fault_dir)/corner.txt sta -no_splash -exit scripts/handoff/readback_timing.tcl \
	  > $(handoff_fault_dir)/corner_model.log 2>&1 || { tail -5 $(handoff_fault_dir)/corner_model.log; false; }
	@touch $(handoff_fault_dir)/none.left_out
	$(call handoff_fault_judge,corner,$(handoff_fault_dir)/corner.txt,$(handoff_fault_dir)/none.left_out)
	@grep -q "^FAIL liberty-setup-input .* outside" $(handoff_fault_dir)/corner.log || \
	  { cat $(handoff_fault_dir)/corner.log; echo "handoff-fault: FAIL the FF view failed for another reason"; false; }
	@echo treq_valid > $(handoff_fault_dir)/treq_valid.left_out
	$(call handoff_fault_judge,left_out,$(handoff_fault_bank)/readback/model_func_SS.txt,$(handoff_fault_dir)/treq_valid.left_out)
	@grep -q "^FAIL left-out .*treq_valid: bound left out of the view, but the view times" $(handoff_fault_dir)/left_out.log || \
	  { cat $(handoff_fault_dir)/left_out.log; echo "handoff-fault: FAIL the left-out port failed for another reason"; false; }
	@awk '/^\*D_NET/ { count++; skip = (count % 50 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(handoff_fault_bank)/pms_bank_SS.spef > $(handoff_fault_dir)/pms_bank_SS.spef
	@! READBACK_KIND=netlist READBACK_TOP=pms_bank READBACK_NETLIST=$(handoff_fault_bank)/pms_bank.v \
	  READBACK_SDC=$(handoff_fault_bank)/pms_bank_func.sdc READBACK_LIBS="$(call handoff_libs,pms_bank,SS)" \
	  READBACK_SPEF=$(handoff_fault_dir)/pms_bank_SS.spef READBACK_OUT=$(handoff_fault_dir)/spef.txt \
	  sta -no_splash -exit scripts/handoff/readback_timing.tcl > $(handoff_fault_dir)/spef.log 2>&1 || \
	  { echo "handoff-fault: FAIL the parasitics without every 50th net were read back"; false; }
	@grep -q "^readback_timing: FAIL [1-9][0-9]* loaded drivers without parasitics" $(handoff_fault_dir)/spef.log || \
	  { tail -5 $(handoff_fault_dir)/spef.log; echo "handoff-fault: FAIL the parasitics failed for another reason"; false; }
	@mkdir -p $(handoff_fault_dir)/inputs && cd $(handoff_fault_dir)/inputs && \
	  ln $(abspath $(call handoff_in,pms_bank))/6_final.odb $(abspath $(call handoff_in,pms_bank))/6_final.spef \
	    $(abspath $(call handoff_in,pms_bank))/6_final.def $(abspath $(call handoff_in,pms_bank))/final.inputs . && \
	  cp $(abspath $(call handoff_in,pms_bank))/6_final.gds . && touch -d @$$(( $$(stat -c %Y 6_final.odb) - 60 )) 6_final.gds && \
	  sed 's/^[0-9a-f]*\(  .*6_final.def\)$$/0\1/' $(abspath $(call handoff_in,pms_bank))/gds.inputs > gds.inputs \
	  $(if $(call handoff_own_parasitics,pms_bank),&& ln $(abspath $(call handoff_in,pms_bank))/$(call handoff_own_parasitics,pms_bank) . && \
	  sed 's/^[0-9a-f]*\(  .*6_final.def\)$$/0\1/' $(abspath $(call handoff_in,pms_bank))/views.inputs > views.inputs)
	@! $(PYTHON_EXE) scripts/handoff/inputs.py --level pms_bank --folder $(handoff_fault_dir)/inputs --source $(HANDOFF_SRC)/pms_bank \
	  --sdc $(call sdc,pms_bank) $(call shift_sdc,pms_bank) --parasitics $(call handoff_parasitics,pms_bank) \
	  > $(handoff_fault_dir)/inputs.log 2>&1 || \
	  { echo "handoff-fault: FAIL the GDS of another DEF was taken"; false; }
	@grep -q "FAIL 6_final.gds is older than 6_final.odb and was made from another 6_final.def" $(handoff_fault_dir)/inputs.log || \
	  { cat $(handoff_fault_dir)/inputs.log; echo "handoff-fault: FAIL the older GDS failed for another reason"; false; }
	$(if $(call handoff_own_parasitics,pms_bank),@grep -q "$(call handoff_own_parasitics,pms_bank) was extracted from another 6_final.def" \
	  $(handoff_fault_dir)/inputs.log || \
	  { cat $(handoff_fault_dir)/inputs.log; echo "handoff-fault: FAIL the parasitics of another DEF were taken"; false; })
	@rm -rf $(handoff_fault_dir)/inputs
	@head -c $$(( $$(stat -c %s $(handoff_fault_bank)/pms_bank.gds) / 2 )) $(handoff_fault_bank)/pms_bank.gds > $(handoff_fault_dir)/pms_bank.gds
	@! $(PYTHON_EXE) scripts/handoff/gds.py --gds $(handoff_fault_dir)/pms_bank.gds --top pms_bank \
	  --pins $(handoff_fault_bank)/work/pins.tsv > $(handoff_fault_dir)/gds.log 2>&1 || \
	  { echo "handoff-fault: FAIL the cut GDS was read back"; false; }
	@grep -q "^gds: FAIL .*can't be read" $(handoff_fault_dir)/gds.log || \
	  { cat $(handoff_fault_dir)/gds.log; echo "handoff-fault: FAIL the GDS failed for another reason"; false; }
	@echo "handoff-fault: PASS"
	@grep -h "^FAIL" $(handoff_fault_dir)/closed.rpt $(handoff_fault_dir)/gap.rpt $(handoff_fault_dir)/lef.rpt; grep -h "FAIL" $(handoff_fault_dir)/lib.log $(handoff_fault_dir)/spef.log $(handoff_fault_dir)/gds.log
	@grep -h "^FAIL" $(handoff_fault_dir)/corner.log $(handoff_fault_dir)/left_out.log | cut -c1-160
	@cat $(handoff_fault_dir)/inputs.log

# the kit's AO32x1 cell in ngspice, one input alone and tied to a second one, at the slews and loads of the arcs
# on the core's worst ports (Integration notes, Hand-off views)
handoff_tied_dir = $(HANDOFF_DIR)/tied_inputs
handoff_tied_arcs = fall:114.4:1.03:A2,A3:- fall:114.4:1.03:A2:A3 fall:15.35:0.54:A2,A3:- fall:15.35:0.54:A3:A2 \
  rise:178.05:0.546:A2,A3:- rise:178.05:0.546:A3:A2

handoff-tied-inputs:
	@mkdir -p $(handoff_tied_dir)
	@for arc in $(handoff_tied_arcs); do \
	  set -- $$(echo $$arc | tr : ' '); tied=$$5; [ "$$tied" = - ] && tied=; \
	  $(PYTHON_EXE) scripts/handoff/tied_inputs.py --cell AO32x1_ASAP7_75t_SL --input A1 --output Y \
	    --netlist $(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_SL.sp --models $(PDK_ROOT)/asap7/models/ngspice/7nm_SS.pm \
	    --osdi $(PDK_ROOT)/asap7/models/osdi/bsimcmg.osdi --edge $$1 --slew $$2 --load $$3 --high $$4 --tied "$$tied" \
	    --work $(handoff_tied_dir)/work || exit 1; \
	done > $(handoff_tied_dir)/arcs.txt.tmp
	@mv $(handoff_tied_dir)/arcs.txt.tmp $(handoff_tied_dir)/arcs.txt && cat $(handoff_tied_dir)/arcs.txt
