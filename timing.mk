# flat timing of the assembled subsystem, each partition instance from its own routed netlist and parasitics

FLAT_DIR         ?= $(B)/flat
FLAT_TOP_NETLIST ?= $(B)/pms_top/6_final.v
FLAT_TOP_SPEF    ?= $(B)/pms_top/6_final.spef
FLAT_INSTANCES   ?= u_core pms_core u_bank0 pms_bank u_bank1 pms_bank u_bank2 pms_bank u_bank3 pms_bank
FLAT_MODES       := func shift
FLAT_CORNERS     := SS FF
FLAT_JOBS        ?= 3
FLAT_SESSIONS    := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(m)_$(c)))

# loaded drivers without parasitics allowed in each partition instance and in the top (Integration notes, Flat timing)
FLAT_UNANNOTATED_LIMIT ?= 0

# parasitics: the flow's final extraction (one for all corners), or with FLAT_PARASITICS = signoff the sign-off
# command's own extraction of each corner from its last whole run of each level, which reads the top's clock
# nets 10 to 15% heavier than the router's extraction; with FLAT_PARASITICS = openroad, OpenROAD's extraction of
# each level's final DEF (6_views.spef, flow/view_parasitics.tcl), one for all corners
FLAT_PARASITICS ?= flow
flat_spef = $(if $(filter signoff,$(FLAT_PARASITICS)),$(B)/signoff/$(1)/parasitics/$(2).spef,$(if $(filter openroad,$(FLAT_PARASITICS)),$(B)/$(1)/6_views.spef,$(3)))

# timer
# OpenSTA itself, because openroad's hierarchical link leaves the nets of the partitions' output ports without
# their partition's parasitics; FLAT_TIMER = openroad runs the same script there
FLAT_TIMER ?= sta
flat_timer_sta      = sta -no_splash -exit
flat_timer_openroad = openroad -exit -no_splash -threads 1

# inputs
# every session reads one copy, taken at the start, because the levels' build folders are rewritten by each run
# of their flow, and a session can start several minutes after another
flat_inputs     = $(FLAT_DIR)/inputs
flat_sources    = pms_top.v=$(FLAT_TOP_NETLIST) \
                  $(if $(FLAT_TOP_SPEF),$(foreach c,$(FLAT_CORNERS),pms_top_$(c).spef=$(call flat_spef,pms_top,$(c),$(FLAT_TOP_SPEF)))) \
                  $(foreach p,$(PARTITIONS),$(p).v=$(B)/$(p)/6_final.v \
                    $(foreach c,$(FLAT_CORNERS),$(p)_$(c).spef=$(call flat_spef,$(p),$(c),$(B)/$(p)/6_final.spef)))
flat_partitions = $(foreach p,$(PARTITIONS),$(p) {$(flat_inputs)/$(p).v $(flat_inputs)/$(p)_$(1).spef})
flat_sram_libs  = $(foreach l,$(LEVELS),$(call macro_libs,$(l)))
flat_sram_lefs  = $(foreach l,$(LEVELS),$(call macro_lefs,$(l)))

flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) FLAT_SDC=$(SDC_DIR)/pms_top_$(1).sdc \
  FLAT_LIBS="$(LIBS_$(2)) $(flat_sram_libs)" FLAT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(flat_sram_lefs)" \
  FLAT_TOP_NETLIST=$(flat_inputs)/pms_top.v FLAT_TOP_SPEF=$(if $(FLAT_TOP_SPEF),$(flat_inputs)/pms_top_$(2).spef) \
  FLAT_PARTITIONS="$(call flat_partitions,$(2))" FLAT_INSTANCES="$(FLAT_INSTANCES)" \
  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT)

.PHONY: flat-timing flat-timing-fault flat-timing-verdict-fault flat-inputs $(foreach s,$(FLAT_SESSIONS),flat-session-$(s))

flat-inputs: $(if $(filter openroad,$(FLAT_PARASITICS)),$(foreach l,$(LEVELS),$(B)/$(l)/6_views.spef))
	@rm -rf $(flat_inputs) && mkdir -p $(flat_inputs)
	@for pair in $(flat_sources); do \
	  test -f $${pair#*=} || { echo "flat_timing: FAIL missing input $${pair#*=}"; exit 1; }; \
	  cp -p $${pair#*=} $(flat_inputs)/$${pair%%=*}; done
	@{ echo "commit $$(git rev-parse --short HEAD) at $$(date -u '+%F %R')"; \
	  for file in $(flat_inputs)/*; do echo "$$(basename $$file) $$(date -u -r $$file '+%F %R')"; done; } > $(FLAT_DIR)/inputs.txt

# one session for each mode and corner, since with several corners loaded their clock latencies mix
$(foreach s,$(FLAT_SESSIONS),flat-session-$(s)): flat-session-%:
	@command -v $(word 1,$(flat_timer_$(FLAT_TIMER))) > /dev/null || { echo "flat_timing $*: FAIL $(FLAT_TIMER) not found"; exit 1; }
	@rm -rf $(FLAT_DIR)/$* && mkdir -p $(FLAT_DIR)/$*
	@echo "flat_timing $*: started"
	@$(call flat_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  $(flat_timer_$(FLAT_TIMER)) scripts/flat_timing.tcl > $(FLAT_DIR)/$*/session.log 2>&1; \
	  status=$$?; grep "^flat_timing" $(FLAT_DIR)/$*/session.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^flat_timing .*: done" $(FLAT_DIR)/$*/session.log; then \
	    grep -v "^flat_timing" $(FLAT_DIR)/$*/session.log | grep -i "error" | head -5; \
	    echo "flat_timing $*: FAIL exit $$status, see $(FLAT_DIR)/$*/session.log"; exit 1; fi

flat_columns = mode corner setup_wns_ps setup_tns_ps setup_fails edge_setup_ps edge_setup_regions \
  hold_wns_ps hold_tns_ps hold_fails edge_hold_ps edge_hold_regions

# at most FLAT_JOBS sessions at once; every session runs, and the table is written whatever failed
flat-timing: flat-inputs
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(foreach s,$(FLAT_SESSIONS),flat-session-$(s)); status=$$?; \
	  { cat $(FLAT_DIR)/inputs.txt; echo; echo "$(flat_columns)" | tr ' ' '\t'; \
	    for s in $(FLAT_SESSIONS); do \
	      if [ -s $(FLAT_DIR)/$$s/summary.txt ]; then cat $(FLAT_DIR)/$$s/summary.txt; \
	      else echo "$$s FAIL" | tr ' _' '\t\t'; fi; done; } > $(FLAT_DIR)/summary.txt; \
	  column -t -s "$$(printf '\t')" $(FLAT_DIR)/summary.txt; \
	  if [ $$status -ne 0 ]; then echo "flat_timing: FAIL a session did not finish"; exit $$status; fi; \
	  $(call flat_verdict,$(FLAT_DIR)/summary.txt)

# the verdict on a summary table: every session's row present, and no setup or hold figure below 0 ps
flat_verdict = awk -F '\t' -v sessions="$(FLAT_SESSIONS)" -f scripts/flat_verdict.awk $(1)

# two bad inputs, each of which must stop a session for its own reason: a bank's parasitics with every 50th net
# left out, as from an extraction older than its netlist, and an instance path that does not exist; and first
# the verdict's own bad table (flat-timing-verdict-fault)
flat_fault_dir = $(B)/flat/fault
flat-timing-fault: flat-timing-verdict-fault
	@$(MAKE) --no-print-directory FLAT_DIR=$(flat_fault_dir) flat-inputs
	@mv $(flat_fault_dir)/inputs/pms_bank_SS.spef $(flat_fault_dir)/pms_bank.spef
	@awk '/^\*D_NET/ { count++; skip = (count % 50 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(flat_fault_dir)/pms_bank.spef > $(flat_fault_dir)/inputs/pms_bank_SS.spef
	@! $(MAKE) --no-print-directory FLAT_DIR=$(flat_fault_dir) flat-session-func_SS > $(flat_fault_dir)/spef.log 2>&1 || \
	  { cat $(flat_fault_dir)/spef.log; echo "flat-timing-fault: FAIL the session passed on a bank SPEF without some nets"; false; }
	@grep -q "FAIL parasitics over the limit .*u_bank0: [1-9][0-9]* loaded drivers without parasitics" $(flat_fault_dir)/spef.log || \
	  { cat $(flat_fault_dir)/spef.log; echo "flat-timing-fault: FAIL the session failed for another reason"; false; }
	@mv $(flat_fault_dir)/pms_bank.spef $(flat_fault_dir)/inputs/pms_bank_SS.spef
	@! $(MAKE) --no-print-directory FLAT_DIR=$(flat_fault_dir) FLAT_INSTANCES="$(subst u_bank3,u_bank4,$(FLAT_INSTANCES))" \
	  flat-session-func_SS > $(flat_fault_dir)/path.log 2>&1 || \
	  { cat $(flat_fault_dir)/path.log; echo "flat-timing-fault: FAIL the session passed with a wrong instance path"; false; }
	@grep -q "FAIL instance u_bank4 not found" $(flat_fault_dir)/path.log || \
	  { cat $(flat_fault_dir)/path.log; echo "flat-timing-fault: FAIL the session failed for another reason"; false; }
	@echo "flat-timing-fault: PASS"; grep -h "FAIL" $(flat_fault_dir)/spef.log $(flat_fault_dir)/path.log $(flat_fault_dir)/verdict.log \
	  | grep "^flat_timing"

# the verdict on a table with a hold miss at FF and without the row of mode shift at FF: it must name both
flat-timing-verdict-fault:
	@mkdir -p $(flat_fault_dir)
	@printf 'mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\tsetup_fails\tedge_setup_ps\tedge_setup_regions\thold_wns_ps\thold_tns_ps\thold_fails\tedge_hold_ps\tedge_hold_regions\n' \
	  > $(flat_fault_dir)/verdict.txt
	@printf 'func\tSS\t3.0\t0.0\t0\t3.0\ttop > u_core\t2.0\t0.0\t0\t2.0\ttop > u_core\nfunc\tFF\t-\t-\t-\t-\t-\t-0.4\t-0.4\t1\t-0.4\ttop > u_core\n' \
	  >> $(flat_fault_dir)/verdict.txt
	@printf 'shift\tSS\t9.0\t0.0\t0\t9.0\ttop > u_core\t1.0\t0.0\t0\t1.0\ttop > u_core\n' >> $(flat_fault_dir)/verdict.txt
	@! $(call flat_verdict,$(flat_fault_dir)/verdict.txt) > $(flat_fault_dir)/verdict.log 2>&1 || \
	  { cat $(flat_fault_dir)/verdict.log; echo "flat-timing-fault: FAIL the verdict passed a hold miss and a missing row"; false; }
	@grep -q "FAIL func_FF hold -0.4 ps on 1 endpoints" $(flat_fault_dir)/verdict.log && \
	  grep -q "FAIL shift_FF has 0 rows" $(flat_fault_dir)/verdict.log || \
	  { cat $(flat_fault_dir)/verdict.log; echo "flat-timing-fault: FAIL the verdict failed for another reason"; false; }
	@echo "flat-timing-verdict-fault: PASS"
