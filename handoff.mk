# hand-off views of every level, from its final layout, and their read-backs

HANDOFF_DIR     ?= $(B)/handoff
HANDOFF_SRC     ?= $(B)
HANDOFF_SIGNOFF ?= signoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_JOBS    ?= 3

# read-back tolerances in ps (Integration notes, Hand-off views): the netlist and its parasitics against the
# final report, and how much better or worse a Liberty view may time a port than the netlist does
HANDOFF_FLOW_TOLERANCE ?= 10.0
HANDOFF_OPTIMISM       ?= 1.0
HANDOFF_PESSIMISM      ?= 15.0

$(HANDOFF_DIR)/%: override THREADS := 4

# the commit, marked when the scripts or constraints that make the views differ from it
HANDOFF_SCRIPTS := handoff.mk scripts/handoff tools/tools.mk constraints flow/common.tcl
handoff_commit := $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- $(HANDOFF_SCRIPTS) || echo "+changes")

.PHONY: handoff handoff-views handoff-readback handoff-fault $(foreach l,$(LEVELS),handoff-$(l) handoff-readback-$(l))

handoff: handoff-views
	@$(MAKE) --no-print-directory -k handoff-readback

# the partitions side by side, then the top alone, whose sessions take several GB each
handoff-views:
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(foreach p,$(PARTITIONS),handoff-$(p))
	@$(MAKE) --no-print-directory -j 1 handoff-pms_top

# inputs
# one copy of each final layout, which every session reads, because the levels' build folders are rewritten by
# every run of their flow. The copy never asks for the layout to be rebuilt: it takes what the build folder holds.
handoff_input_files = 6_final.odb 6_final.spef 6_final.gds final.inputs reports/6_final.txt reports/6_final_corners.txt

$(HANDOFF_DIR)/inputs/%: FORCE
	@test -f $(HANDOFF_SRC)/$* || { echo "handoff inputs: FAIL no $(HANDOFF_SRC)/$*"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ "$$(stat -c '%Y %s' $@)" != "$$(stat -c '%Y %s' $(HANDOFF_SRC)/$*)" ]; then \
	  cp -p $(HANDOFF_SRC)/$* $@.tmp && mv $@.tmp $@; fi

$(foreach l,$(LEVELS),$(HANDOFF_DIR)/inputs/$(l)/inputs.txt): $(HANDOFF_DIR)/inputs/%/inputs.txt: \
  $(foreach f,$(handoff_input_files),$(HANDOFF_DIR)/inputs/%/$(f)) scripts/handoff/inputs.py $(call sdc,%) $(call shift_sdc,%)
	@$(PYTHON_EXE) scripts/handoff/inputs.py --level $* --folder $(@D) --source $(HANDOFF_SRC)/$* \
	  --sdc $(call sdc,$*) $(call shift_sdc,$*) > $@.tmp
	@mv $@.tmp $@

# views written from the layout
handoff_in        = $(HANDOFF_DIR)/inputs/$(1)
handoff_out       = $(HANDOFF_DIR)/$(1)
handoff_sdc_files = func $(call sdc,$(1)) shift $(call shift_sdc,$(1))
handoff_block_libs = $(foreach p,$(if $(filter pms_top,$(1)),$(PARTITIONS)),$(HANDOFF_DIR)/$(p)/$(p)_$(2).lib)
handoff_block_lefs = $(foreach p,$(if $(filter pms_top,$(1)),$(PARTITIONS)),$(HANDOFF_DIR)/$(p)/$(p).lef)
handoff_env = HANDOFF_SRC=$(abspath $(HANDOFF_DIR)/inputs) HANDOFF_OUT=$(abspath $(HANDOFF_DIR)) \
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

$(foreach c,$(HANDOFF_CORNERS),
$(call handoff_out,$(1))/$(1)_$(c).lib: $(call handoff_view_inputs,$(1)) $(call handoff_block_libs,$(1),$(c))
	$$(call run_stage_logged,$(1),scripts/handoff/views.tcl,$(call handoff_out,$(1))/logs,handoff_timing_$(c),$(call handoff_env,$(1)) HANDOFF_TASK=timing $(call corner_env,$(1),$(c)) MACRO_LIBS="$(call macro_libs,$(1)) $(call handoff_block_libs,$(1),$(c))")

# the kit has one extraction corner, so each corner's parasitics are the final stage's extraction
$(call handoff_out,$(1))/$(1)_$(c).spef: $(call handoff_in,$(1))/inputs.txt
	@cp $(call handoff_in,$(1))/6_final.spef $$@.tmp && mv $$@.tmp $$@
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
  $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef))

$(call handoff_out,$(1))/manifest.txt: $$(handoff_views_$(1)) $(addprefix $(call handoff_out,$(1))/$(1),_pins.csv _budgets.csv) \
  scripts/handoff/manifest.py
	@$(PYTHON_EXE) scripts/handoff/manifest.py --level $(1) --folder $(call handoff_out,$(1)) \
	  --inputs $(call handoff_in,$(1))/inputs.txt --commit "$(handoff_commit)" > $$@.tmp
	@mv $$@.tmp $$@

handoff-$(1): $(call handoff_out,$(1))/manifest.txt
endef
$(foreach l,$(LEVELS),$(eval $(call handoff_level_rules,$(l))))

# read-backs
# each view is read by another tool than the one that wrote it: the abstract and the netlists are linked in
# OpenROAD, the timing views and parasitics timed in OpenSTA, and the GDS read by KLayout before it is copied
handoff_libs = $(LIBS_$(2)) $(call macro_libs,$(1)) $(call handoff_block_libs,$(1),$(2))
handoff_obstructed = $(if $(filter pms_top,$(1)),M1 M2 M3 M4 M5 M6 M7,M1 M2 M3 M4 M5 M6)
handoff_clocks = clk $(if $(filter pms_top,$(1)),pclk)

# $(call handoff_sta,LEVEL,KIND,TOP,NETLIST,SDC,LIBS,OUT,ENVIRONMENT)
define handoff_sta
	@mkdir -p $(dir $(7))
	@READBACK_KIND=$(2) READBACK_TOP=$(3) READBACK_NETLIST=$(4) READBACK_SDC=$(5) READBACK_LIBS="$(6)" \
	  READBACK_OUT=$(7).tmp $(8) sta -no_splash -exit scripts/handoff/readback_timing.tcl > $(7).log 2>&1; \
	  status=$$$$?; grep "^readback_timing" $(7).log | sed 's/^/$(1) /'; \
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
  $(call handoff_out,$(1))/readback/boundary_SS.sdc
	$(call handoff_link,$(1),netlist,$(call handoff_out,$(1))/$(1).v,$$(handoff_lefs_$(1)),$(call handoff_libs,$(1),SS),$$@.netlist)
	$(call handoff_link,$(1),supply,$(call handoff_out,$(1))/$(1)_pg.v,$$(handoff_lefs_$(1)),$(call handoff_libs,$(1),SS),$$@.supply)
	$(call handoff_link,$(1),wrapper,$(call handoff_out,$(1))/readback/wrapper_SS.v,$$(handoff_lefs_$(1)),$(call handoff_out,$(1))/$(1)_SS.lib,$$@.wrapper,READBACK_CORNER=SS)
	@cat $$@.netlist $$@.supply $$@.wrapper > $$@

$(foreach c,$(HANDOFF_CORNERS),
$(call handoff_out,$(1))/readback/boundary_$(c).sdc: $(call handoff_out,$(1))/$(1)_$(c).lib $(call handoff_out,$(1))/$(1).v \
  scripts/handoff/boundary.py
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) scripts/handoff/boundary.py --sdc $(call handoff_out,$(1))/work/$(1)_func_view_$(c).sdc \
	  --netlist $(call handoff_out,$(1))/$(1).v --top $(1) --out-sdc $$@ --out-wrapper $$(@D)/wrapper_$(c).v \
	  > $$(@D)/boundary_$(c).log

$(call handoff_out,$(1))/readback/paths_$(c).tsv: $(call handoff_out,$(1))/$(1)_func.sdc $(call handoff_in,$(1))/inputs.txt \
  scripts/handoff/compare.py
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) scripts/handoff/compare.py endpoints --report $(call handoff_in,$(1))/reports/6_final.txt \
	  --corners $(call handoff_in,$(1))/reports/6_final_corners.txt --corner $(c) --sdc $$< --out $$@ > /dev/null

$(call handoff_out,$(1))/readback/netlist_$(c).txt: $$(handoff_views_$(1)) $(call handoff_out,$(1))/readback/paths_$(c).tsv \
  scripts/handoff/readback_timing.tcl
	$(call handoff_sta,$(1),netlist,$(1),$(call handoff_out,$(1))/$(1).v,$(call handoff_out,$(1))/$(1)_func.sdc,$(call handoff_libs,$(1),$(c)),$$@,READBACK_SPEF=$(call handoff_out,$(1))/$(1)_$(c).spef READBACK_PATHS=$(call handoff_out,$(1))/readback/paths_$(c).tsv)

$(call handoff_out,$(1))/readback/boundary_$(c).txt: $$(handoff_views_$(1)) $(call handoff_out,$(1))/readback/boundary_$(c).sdc \
  scripts/handoff/readback_timing.tcl
	$(call handoff_sta,$(1),boundary,$(1),$(call handoff_out,$(1))/$(1).v,$(call handoff_out,$(1))/readback/boundary_$(c).sdc,$(call handoff_libs,$(1),$(c)),$$@,READBACK_SPEF=$(call handoff_out,$(1))/$(1)_$(c).spef)

$(call handoff_out,$(1))/readback/model_$(c).txt: $(call handoff_out,$(1))/$(1)_$(c).lib $(call handoff_out,$(1))/readback/boundary_$(c).sdc \
  scripts/handoff/readback_timing.tcl
	$(call handoff_sta,$(1),model,$(1)_wrapper,$(call handoff_out,$(1))/readback/wrapper_$(c).v,$(call handoff_out,$(1))/readback/boundary_$(c).sdc,$(call handoff_out,$(1))/$(1)_$(c).lib,$$@)

$(call handoff_out,$(1))/readback/timing_$(c).rpt: $(addprefix $(call handoff_out,$(1))/readback/,netlist_$(c).txt boundary_$(c).txt model_$(c).txt)
	@$(PYTHON_EXE) scripts/handoff/compare.py judge --corner $(c) --netlist $(call handoff_out,$(1))/readback/netlist_$(c).txt \
	  --paths $(call handoff_out,$(1))/readback/paths_$(c).tsv --final $(call handoff_in,$(1))/reports/6_final.txt \
	  --boundary $(call handoff_out,$(1))/readback/boundary_$(c).txt --boundary-figures $(call handoff_out,$(1))/readback/boundary_$(c).txt.figures \
	  --boundary-sdc $(call handoff_out,$(1))/readback/boundary_$(c).sdc \
	  --model $(call handoff_out,$(1))/readback/model_$(c).txt --lib $(call handoff_out,$(1))/$(1)_$(c).lib \
	  $(foreach k,$(call handoff_clocks,$(1)),--clock $(k)) --flow-tolerance $(HANDOFF_FLOW_TOLERANCE) \
	  --optimism $(HANDOFF_OPTIMISM) --pessimism $(HANDOFF_PESSIMISM) --out $$@.tmp > $$@.log; \
	  status=$$$$?; sed 's/^/$(1) $(c) /' $$@.log; [ $$$$status -eq 0 ] && mv $$@.tmp $$@
)

handoff-readback-$(1): $(call handoff_out,$(1))/readback/link.rpt $(foreach c,$(HANDOFF_CORNERS),$(call handoff_out,$(1))/readback/timing_$(c).rpt)
endef
$(foreach l,$(LEVELS),$(eval $(call handoff_readback_rules,$(l))))

handoff-readback:
	@$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(foreach p,$(PARTITIONS),handoff-readback-$(p)); status=$$?; \
	  $(MAKE) --no-print-directory -k -j 1 handoff-readback-pms_top || status=1; \
	  for level in $(LEVELS); do \
	    for report in link $(foreach c,$(HANDOFF_CORNERS),timing_$(c)); do \
	      file=$(HANDOFF_DIR)/$$level/readback/$$report.rpt; \
	      if [ -f $$file ]; then grep -h "^PASS\|^FAIL" $$file | sed "s/^/$$level $$report /"; \
	      elif [ -f $$file.tmp ]; then grep -h "^PASS\|^FAIL" $$file.tmp | sed "s/^/$$level $$report /"; \
	      else echo "$$level $$report FAIL no report"; fi; \
	    done; \
	  done > $(HANDOFF_DIR)/readback.txt; \
	  echo; echo "read-back of the hand-off views, $(HANDOFF_DIR)/readback.txt:"; \
	  awk '{print $$1, $$2, $$3, $$4}' $(HANDOFF_DIR)/readback.txt | column -t; \
	  if grep -q " FAIL " $(HANDOFF_DIR)/readback.txt; then status=1; fi; exit $$status

# damaged views, each of which its read-back must refuse for its own reason: the top's abstract with M7 closed over
# the reserved tracks, as the router writes it, and with one piece of its M7 obstruction left out; the bank's
# abstract without the pin treq_valid, its SS Liberty view cut off halfway, its parasitics without every 50th net,
# and its GDS cut off halfway
handoff_fault_dir = $(HANDOFF_DIR)/fault
handoff_fault_bank = $(call handoff_out,pms_bank)

handoff_fault_top = $(call handoff_out,pms_top)

# $(call handoff_fault_abstract,NAME,LEF): the top's abstract alone through its read-back
define handoff_fault_abstract
	@! LEVEL=pms_top READBACK_TASK=abstract READBACK_LEFS="$(call handoff_block_lefs,pms_top) $(2)" READBACK_LIBS="" \
	  READBACK_LEF=$(2) READBACK_PINS=$(handoff_fault_top)/work/pins.tsv READBACK_LAYERS="$(call handoff_obstructed,pms_top)" \
	  READBACK_OUT=$(handoff_fault_dir)/$(1).rpt TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  openroad -exit -no_splash -threads 1 -log $(handoff_fault_dir)/$(1).log scripts/handoff/readback_link.tcl > /dev/null 2>&1 || \
	  { echo "handoff-fault: FAIL the top's abstract $(1) was read back"; false; }
endef

handoff-fault: handoff-pms_bank $(handoff_fault_bank)/readback/boundary_SS.sdc $(handoff_fault_top)/pms_top.lef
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
	@! READBACK_KIND=model READBACK_TOP=pms_bank_wrapper READBACK_NETLIST=$(handoff_fault_bank)/readback/wrapper_SS.v \
	  READBACK_SDC=$(handoff_fault_bank)/readback/boundary_SS.sdc READBACK_LIBS=$(handoff_fault_dir)/pms_bank_SS.lib \
	  READBACK_OUT=$(handoff_fault_dir)/lib.txt sta -no_splash -exit scripts/handoff/readback_timing.tcl > $(handoff_fault_dir)/lib.log 2>&1 || \
	  { echo "handoff-fault: FAIL the cut Liberty view was read back"; false; }
	@grep -q "^readback_timing: FAIL liberty .*pms_bank_SS.lib" $(handoff_fault_dir)/lib.log || \
	  { tail -5 $(handoff_fault_dir)/lib.log; echo "handoff-fault: FAIL the Liberty view failed for another reason"; false; }
	@awk '/^\*D_NET/ { count++; skip = (count % 50 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(handoff_fault_bank)/pms_bank_SS.spef > $(handoff_fault_dir)/pms_bank_SS.spef
	@! READBACK_KIND=netlist READBACK_TOP=pms_bank READBACK_NETLIST=$(handoff_fault_bank)/pms_bank.v \
	  READBACK_SDC=$(handoff_fault_bank)/pms_bank_func.sdc READBACK_LIBS="$(call handoff_libs,pms_bank,SS)" \
	  READBACK_SPEF=$(handoff_fault_dir)/pms_bank_SS.spef READBACK_OUT=$(handoff_fault_dir)/spef.txt \
	  sta -no_splash -exit scripts/handoff/readback_timing.tcl > $(handoff_fault_dir)/spef.log 2>&1 || \
	  { echo "handoff-fault: FAIL the parasitics without every 50th net were read back"; false; }
	@grep -q "^readback_timing: FAIL [1-9][0-9]* loaded drivers without parasitics" $(handoff_fault_dir)/spef.log || \
	  { tail -5 $(handoff_fault_dir)/spef.log; echo "handoff-fault: FAIL the parasitics failed for another reason"; false; }
	@head -c $$(( $$(stat -c %s $(handoff_fault_bank)/pms_bank.gds) / 2 )) $(handoff_fault_bank)/pms_bank.gds > $(handoff_fault_dir)/pms_bank.gds
	@! $(PYTHON_EXE) scripts/handoff/gds.py --gds $(handoff_fault_dir)/pms_bank.gds --top pms_bank \
	  --pins $(handoff_fault_bank)/work/pins.tsv > $(handoff_fault_dir)/gds.log 2>&1 || \
	  { echo "handoff-fault: FAIL the cut GDS was read back"; false; }
	@grep -q "^gds: FAIL .*can't be read" $(handoff_fault_dir)/gds.log || \
	  { cat $(handoff_fault_dir)/gds.log; echo "handoff-fault: FAIL the GDS failed for another reason"; false; }
	@echo "handoff-fault: PASS"
	@grep -h "^FAIL" $(handoff_fault_dir)/closed.rpt $(handoff_fault_dir)/gap.rpt $(handoff_fault_dir)/lef.rpt; grep -h "FAIL" $(handoff_fault_dir)/lib.log $(handoff_fault_dir)/spef.log $(handoff_fault_dir)/gds.log
