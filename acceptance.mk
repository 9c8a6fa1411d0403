# the testbench on the assembled final netlists: the top, the core and four banks, none as RTL

ACCEPT_SRC           ?= $(B)
ACCEPT_TB            ?= tb
ACCEPT_DIR           ?= $(B)/acceptance
ACCEPT_TESTS         ?= workload
ACCEPT_STARTS        ?= random:1 ones
ACCEPT_THREADS       ?= 4
ACCEPT_BUILD_TIMEOUT ?= 5400
ACCEPT_RUN_TIMEOUT   ?= 2400

# ns by which the netlist's clocks trail the testbench's; the one run with 0.05 lost the read from port 3
# to bank 3, which passes without the delay
ACCEPT_CLOCK_SKEW    ?= 0

accept_args = --netlists $(ACCEPT_SRC) --liberty "$(LIBS_TT)" --kit $(KIT_CELLS) --lef-dir $(PLATFORM_DIR)/lef --rtl $(RTL_DIR) --tb $(ACCEPT_TB) \
  --threads $(ACCEPT_THREADS) --build-timeout $(ACCEPT_BUILD_TIMEOUT) --run-timeout $(ACCEPT_RUN_TIMEOUT) \
  --clock-skew $(ACCEPT_CLOCK_SKEW)

.PHONY: acceptance acceptance-fault acceptance-fault-latency

acceptance:
	@python3 scripts/acceptance/gate_bench.py $(accept_args) --work $(ACCEPT_DIR)/final \
	  --tests "$(ACCEPT_TESTS)" --starts "$(ACCEPT_STARTS)"

# the same run with the buffer that drives pre_data[5] (line 0) made an inverter; passes only when the
# run fails on line 0's tone words at the precoder port
acceptance-fault:
	@python3 scripts/acceptance/gate_bench.py $(accept_args) --work $(ACCEPT_DIR)/fault \
	  --tests workload --starts random:1 --fault-output 'pre_data[5]' --expect-failure 'line 0:'

# the workload on the build of the last acceptance run, held to a read latency of 7 cycles in place of 8;
# passes only when the run fails on that figure
acceptance-fault-latency:
	@python3 scripts/acceptance/gate_bench.py $(accept_args) --work $(ACCEPT_DIR)/fault-latency \
	  --reuse $(ACCEPT_DIR)/final --tests workload --starts random:1 --read-limit 7 \
	  --expect-failure 'read_cycles 8, the limit is 7'
