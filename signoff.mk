# sign-off of every level, then the project's own checks on the final layouts

SIGNOFF_JOBS           ?= 6
SIGNOFF_PARTITION_JOBS ?= 5
SIGNOFF_TOP_JOBS       ?= 11
SIGNOFF_RECORD         ?=
SIGNOFF_RELEASE        ?=
SIGNOFF_BUILD          ?= gds
FINAL_DIR              ?= $(B)/checks/final
FINAL_THREADS          ?= 3

.PHONY: signoff check-final check-final-fault flat-timing-signoff $(foreach l,$(LEVELS),signoff-$(l) check-final-$(l))

# a whole run of the sign-off command on the level's built layout; SIGNOFF_RECORD=1 writes runs/signoff.csv,
# which is done only for a run clean enough to record; SIGNOFF_RELEASE=1 applies the command's release bars, which
# compare each level's figures with runs/signoff.csv, and so takes no SIGNOFF_RECORD.
# Within make signoff, each partition's run takes SIGNOFF_PARTITION_JOBS cores and the top's SIGNOFF_TOP_JOBS.
define signoff_rule
signoff-$(1):
	$(if $(and $(SIGNOFF_RECORD),$(SIGNOFF_RELEASE)),$(error SIGNOFF_RELEASE compares with the record and takes no SIGNOFF_RECORD))
	signoff run signoff/$(1).toml --out $(B)/signoff/$(1) -j $(or $(SIGNOFF_JOBS_$(1)),$(SIGNOFF_JOBS)) \
	  $(if $(SIGNOFF_RECORD),--record) $(if $(SIGNOFF_RELEASE),--release)
endef
$(foreach l,$(LEVELS),$(eval $(call signoff_rule,$(l))))

# own checks on the final layout
final_macro_libs = $(call macro_libs,$(1)) $(if $(filter pms_top,$(1)),$(foreach p,$(PARTITIONS),$(B)/$(p)/$(p)_$(2).lib))
final_sdc_files = $(foreach f,$(sort $(wildcard $(SDC_DIR)/$(1)_*.sdc)),$(patsubst $(1)_%.sdc,%,$(notdir $(f)))=$(f))
final_env = $(FLOW_ENV) LEVEL=$(1) LIBS_TT="$(LIBS_TT)" MACRO_LEFS="$(call macro_lefs,$(1)) $(call block_lefs,$(1))" \
  MACRO_LIBS_SS="$(call final_macro_libs,$(1),SS)" MACRO_LIBS_TT="$(call final_macro_libs,$(1),TT)" \
  MACRO_LIBS_FF="$(call final_macro_libs,$(1),FF)" FINAL_SDC_FILES="$(call final_sdc_files,$(1))"

# $(call check_final,LEVEL,REPORT,LOG)
define check_final
	@mkdir -p $(FINAL_DIR) $(dir $(2))
	@rm -f $(2)
	@$(call final_env,$(1)) FINAL_REPORT=$(2) \
	  openroad -exit -no_splash -threads $(FINAL_THREADS) -log $(3) scripts/check_final.tcl > /dev/null; \
	  status=$$?; \
	  if [ -f $(2) ]; then cat $(2); else echo "FAIL check_final no report, see $(3)"; status=1; fi; \
	  exit $$status
endef

check-final: $(foreach l,$(LEVELS),check-final-$(l))

$(foreach l,$(LEVELS),check-final-$(l)): check-final-%:
	@echo "check_final $*"
	$(call check_final,$*,$(B)/$*/reports/check_final.rpt,$(FINAL_DIR)/$*.log)

# the check on the bank with limits that its final layout must break: the SLVT share against 1%, the utilization
# against a target of 90%, the map_ registers held to 0 ps of skew as the top holds its pre_ registers, and a clock-path slew
# limit of 1 ps added to mode func. It passes only when exactly these items fail.
FAULT_DIR := $(FINAL_DIR)/fault
fault_items := slvt utilization port-skew-map_ $(foreach c,SS TT FF,$(foreach m,func shift,clock-slew-$(c)_$(m)))

check-final-fault:
	@mkdir -p $(FAULT_DIR)
	@rm -f $(FAULT_DIR)/check_final.rpt
	@cp $(SDC_DIR)/pms_bank_func.sdc $(FAULT_DIR)/pms_bank_func.sdc
	@echo 'set_max_transition -clock_path 1 [get_clocks clk]' >> $(FAULT_DIR)/pms_bank_func.sdc
	@$(call final_env,pms_bank) FINAL_REPORT=$(FAULT_DIR)/check_final.rpt FINAL_SLVT_LIMIT=1 FINAL_UTILIZATION=0.90 \
	  FINAL_SKEW_PORTS='map_*' FINAL_SKEW_LIMIT=0 \
	  FINAL_SDC_FILES="func=$(FAULT_DIR)/pms_bank_func.sdc shift=$(SDC_DIR)/pms_bank_shift.sdc" \
	  openroad -exit -no_splash -threads $(FINAL_THREADS) -log $(FAULT_DIR)/check_final.log scripts/check_final.tcl > /dev/null; \
	  if [ $$? -eq 0 ]; then echo "check-final-fault: FAIL the check passed on the bad limits"; exit 1; fi
	@test -f $(FAULT_DIR)/check_final.rpt || { echo "check-final-fault: FAIL no report, see $(FAULT_DIR)/check_final.log"; exit 1; }
	@cat $(FAULT_DIR)/check_final.rpt
	@failed=$$(awk '$$1 == "FAIL" {print $$2}' $(FAULT_DIR)/check_final.rpt | sort | tr '\n' ' '); \
	  expected=$$(echo $(fault_items) | tr ' ' '\n' | sort | tr '\n' ' '); \
	  if [ "$$failed" != "$$expected" ]; then echo "check-final-fault: FAIL expected failures $$expected, got $$failed"; exit 1; fi
	@grep -q "^FAIL slvt .*limit 1%" $(FAULT_DIR)/check_final.rpt && \
	  grep -q "^FAIL utilization .*target 90%" $(FAULT_DIR)/check_final.rpt && \
	  grep -q "^FAIL port-skew-map_ .*; [1-9][0-9]* over the limit of 0 ps" $(FAULT_DIR)/check_final.rpt && \
	  test $$(grep -c "^FAIL clock-slew-.* [1-9][0-9]* edges over the limit of 1 ps" $(FAULT_DIR)/check_final.rpt) -eq 6 || \
	  { echo "check-final-fault: FAIL an item failed for another reason"; exit 1; }
	@echo "check-final-fault: PASS"

# flat timing on the sign-off command's own parasitics of each level, from the whole runs just made
flat-timing-signoff:
	@$(MAKE) --no-print-directory flat-timing FLAT_PARASITICS=signoff FLAT_DIR=$(B)/flat/signoff

# make signoff: the build; then the partitions' whole runs side by side, beside the own checks on the final
# layouts, which read only the build; then the top's whole run, whose levels check reads the partitions' verdicts;
# then flat timing on the three runs' parasitics. Every step runs, and the summary lists each (scripts/signoff_steps.sh).
# The design is signed off only where every level says SIGNOFF PASS and every step passes.
STEP_DIR     := $(B)/signoff/steps
OWN_CHECKS   := $(foreach l,$(LEVELS),check-final-$(l)) check xcheck scan-sim acceptance
SIGNOFF_PLAN := $(if $(SIGNOFF_BUILD),build ;) $(foreach p,$(PARTITIONS),signoff-$(p) |) $(OWN_CHECKS) ; \
                signoff-pms_top ; flat-timing-signoff

signoff:
	@SIGNOFF_BUILD=$(SIGNOFF_BUILD) MAKE="$(MAKE)" bash scripts/signoff_steps.sh $(STEP_DIR) '$(strip $(SIGNOFF_PLAN))' \
	  $(foreach p,$(PARTITIONS),SIGNOFF_JOBS_$(p)=$(SIGNOFF_PARTITION_JOBS)) SIGNOFF_JOBS_pms_top=$(SIGNOFF_TOP_JOBS)
