# four-state reset check and scan shift simulation

CHECK_DIR     := $(B)/checks
NETLIST_DIR   := $(CHECK_DIR)/netlist
CHECK_THREADS ?= 3
XCHECK_SOURCE ?= rtl
XCHECK_SEED   ?= 1
SCAN_BLOCKS   ?= stub
KIT_CELLS     := $(PLATFORM_DIR)/verilog/stdcell

.PHONY: xcheck xcheck-fault scan-sim scan-sim-fault

# placed netlists, written from each level's placement DEF
netlist-%: FORCE
	@command -v openroad > /dev/null || { echo "netlist $*: FAIL openroad not found"; exit 1; }
	@test -f $(B)/$*/3_place.def || { echo "netlist $*: FAIL no placed layout $(B)/$*/3_place.def"; exit 1; }
	@mkdir -p $(NETLIST_DIR)
	@NETLIST_DEF=$(B)/$*/3_place.def NETLIST_OUT=$(NETLIST_DIR)/$*.v.tmp TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  MACRO_LEFS="$(call macro_lefs,$*) $(call block_lefs,$*)" \
	  openroad -exit -no_splash -log $(NETLIST_DIR)/$*.log scripts/write_netlist.tcl > /dev/null
	@mv $(NETLIST_DIR)/$*.v.tmp $(NETLIST_DIR)/$*.v

# reset from an unknown state: XCHECK_SOURCE = rtl, synth or place
define run_xcheck
	@$(if $(value simulate),true,echo "xcheck $(1): FAIL no simulator command (simulate, in tools/tools.mk)"; false)
	@python3 scripts/xcheck.py prepare --source $(1) --out $(3) --rtl $(RTL_DIR) --build $(B) \
	  --netlists $(NETLIST_DIR) --kit $(KIT_CELLS) $(if $(2),--fault $(2))
	@$(call simulate,$(3)/files.f,pms_xcheck_tb,$(XCHECK_SEED),$(filter-out rtl,$(1))) > $(3)/sim.log 2>&1; \
	  python3 scripts/xcheck.py judge --source $(1) --log $(3)/sim.log --status $$? --result $(3)/result.txt $(4)
endef

xcheck: $(if $(filter place,$(XCHECK_SOURCE)),$(foreach l,$(LEVELS),netlist-$(l)))
	$(call run_xcheck,$(XCHECK_SOURCE),,$(CHECK_DIR)/xcheck/$(XCHECK_SOURCE))

# the same check on RTL whose APB bridge skid buffers lose the reset of their count; passes only when the check fails on bearer_ready
xcheck-fault:
	$(call run_xcheck,rtl,tests/xcheck/faults/fifo_count_no_reset.patch,$(CHECK_DIR)/xcheck/fault,--expect-failure bearer_ready)

# scan shift through every chain of each placed level; SCAN_BLOCKS = netlist flushes the partitions' chains at the top too
scan_env = LIBS_SS="$(LIBS_SS)" PACKAGE_FILE=$(RTL_DIR)/pms_pkg.sv
scan_blocks = $(if $(filter pms_top,$(1)),$(foreach p,$(PARTITIONS),--block $(p)=$(NETLIST_DIR)/$(p).v) --blocks $(SCAN_BLOCKS))

scan-sim: $(foreach l,$(LEVELS),scan-sim-$(l))

scan-sim-pms_top: $(foreach p,$(PARTITIONS),netlist-$(p))
scan-sim-%: netlist-% FORCE
	@$(scan_env) python3 scripts/scan_sim.py $* --netlist $(NETLIST_DIR)/$*.v $(call scan_blocks,$*) \
	  --work $(CHECK_DIR)/scan/$* --threads $(CHECK_THREADS)

# the bank with two flops of different chains trading their scan inputs, which must fail
scan-sim-fault: netlist-pms_bank
	@! $(scan_env) python3 scripts/scan_sim.py pms_bank --netlist $(NETLIST_DIR)/pms_bank.v --fault swap-si \
	  --work $(CHECK_DIR)/scan/fault --threads $(CHECK_THREADS) > $(CHECK_DIR)/scan-sim-fault.log 2>&1 || \
	  { cat $(CHECK_DIR)/scan-sim-fault.log; echo "scan-sim-fault: FAIL the check passed on a broken chain"; false; }
	@grep -q "scan_out.* is reached from scan_in" $(CHECK_DIR)/scan-sim-fault.log || \
	  { cat $(CHECK_DIR)/scan-sim-fault.log; echo "scan-sim-fault: FAIL the check failed for another reason"; false; }
	@echo "scan-sim-fault: PASS"; grep "^scan-sim" $(CHECK_DIR)/scan-sim-fault.log

# the cut_symbols run of the system testbench at each count of mapper lanes, in the four-state simulator
BENCH_LANES      ?= 1 2 4
BENCH_LANES_SEED ?= 1
LANES_DIR        := $(CHECK_DIR)/lanes

.PHONY: bench-lanes

bench-lanes:
	@status=0; for n in $(BENCH_LANES); do $(MAKE) --no-print-directory bench-lanes-$$n || status=1; done; exit $$status

bench-lanes-%: FORCE
	@$(if $(value simulate),true,echo "bench-lanes $*: FAIL no simulator command (simulate, in tools/tools.mk)"; false)
	@rm -rf $(LANES_DIR)/$* && mkdir -p $(LANES_DIR)/$*
	@printf '%s\n' +define+PMS_LANES=$* +incdir+$(abspath tb) $(abspath $(sort $(wildcard tb/models/*.sv)) $(RTL_FILES) \
	  tb/pms_tb_pkg.sv tb/pms_tb.sv) +test=cut_symbols > $(LANES_DIR)/$*/files.f
	@$(call simulate,$(LANES_DIR)/$*/files.f,pms_tb,$(BENCH_LANES_SEED)) > $(LANES_DIR)/$*/sim.log 2>&1; status=$$?; \
	  log=$(LANES_DIR)/$*/sim.log; \
	  if [ $$status -eq 0 ] && grep -q "^FIGURE lanes $*$$" $$log && grep -q "^BENCH PASS" $$log && \
	     ! grep -q "^ERROR\|BENCH FAIL" $$log; then \
	    echo "bench-lanes $*: PASS"; grep "^info: .* vectors" $$log; \
	  else \
	    grep "^ERROR\|^BENCH\|rror" $$log | head -20; echo "bench-lanes $*: FAIL (exit $$status, log $$log)"; false; \
	  fi
