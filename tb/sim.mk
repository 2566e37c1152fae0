# Testbench on the RTL with Verilator. Include from the Makefile; `make sim` builds and runs every test.
SIM_DIR   ?= build/tb
SIM_TESTS ?= smoke workload latency collisions full_drops full_fill flow_control apb backpressure core_reset \
             apb_reset xoff_midpacket random claim_traffic hot_link_bank next_packet_gather light_tails \
             request_rate one_bank_room
SIM_SEED  ?= 1
SIM_PERIOD_NS ?= 0.889
SIM_RTL   := sim/fakeram_256x128.v sim/fakeregfile_128x64.v $(wildcard rtl/*.sv)
SIM_TB    := tb/pb_tb_pkg.sv tb/patuxent_pb_tb.sv tb/pb_tb_link_cover.sv
SIM_BIN   := $(SIM_DIR)/obj/Vpatuxent_pb_tb

$(SIM_BIN): $(SIM_RTL) $(SIM_TB) tb/pb_tb_bench.svh tb/pb_tb_tests.svh tb/pb_tb_load.svh tb/pb_tb_rate.svh
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD --top-module patuxent_pb_tb -Itb -Irtl \
	  $(SIM_RTL) $(SIM_TB) --Mdir $(SIM_DIR)/obj -o Vpatuxent_pb_tb

.PHONY: sim
sim: $(SIM_BIN)
	@fail=0; for t in $(SIM_TESTS); do \
	  seed=; [ $$t = random ] && seed=+seed=$(SIM_SEED); \
	  $(SIM_BIN) +test=$$t $$seed +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$t.log 2>&1; \
	  last=$$(grep -v "^- " $(SIM_DIR)/$$t.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "PASS $$t"; else echo "FAIL $$t"; fail=1; fi; \
	  grep -h '^FIGURE' $(SIM_DIR)/$$t.log || true; \
	done; exit $$fail

# The workload at the requirements' 64 channels, in a build of its own. The channel count is a define
# of the bench's top rather than a -G override, because sign-off forbids a parameter override in the
# bench's default build.
SIM64_DIR      ?= build/tb64
SIM64_CHANNELS ?= 64
SIM64_TESTS    ?= workload
SIM64_BIN      := $(SIM64_DIR)/obj/Vpatuxent_pb_tb

$(SIM64_BIN): $(SIM_RTL) $(SIM_TB) tb/pb_tb_bench.svh tb/pb_tb_tests.svh tb/pb_tb_load.svh tb/pb_tb_rate.svh
	mkdir -p $(SIM64_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD --top-module patuxent_pb_tb -Itb -Irtl \
	  +define+PB_TB_CHANNELS=$(SIM64_CHANNELS) $(SIM_RTL) $(SIM_TB) --Mdir $(SIM64_DIR)/obj -o Vpatuxent_pb_tb

.PHONY: sim64
sim64: $(SIM64_BIN)
	@fail=0; for t in $(SIM64_TESTS); do \
	  $(SIM64_BIN) +test=$$t +period_ns=$(SIM_PERIOD_NS) > $(SIM64_DIR)/$$t.log 2>&1; \
	  last=$$(grep -v "^- " $(SIM64_DIR)/$$t.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "PASS $$t ($(SIM64_CHANNELS) channels)"; \
	  else echo "FAIL $$t ($(SIM64_CHANNELS) channels)"; fail=1; fi; \
	  grep -h '^FIGURE' $(SIM64_DIR)/$$t.log || true; \
	done; exit $$fail

# Bad inputs of the bench's directed checks. Each tests/cases/tb_*.patch mutates a copy of the RTL and
# names the run that must fail on it. RTL assertions are left out, as in sign-off's mutant runs,
# because some of them would stop the run before the bench's own checks see the fault.
SIM_CASES := $(wildcard tests/cases/tb_*.patch)

.PHONY: sim-cases
sim-cases:
	@fail=0; [ -n "$(SIM_CASES)" ] || { echo "FAIL no tests/cases/tb_*.patch"; fail=1; }; \
	for p in $(SIM_CASES); do \
	  name=$$(basename $$p .patch); dir=$(SIM_DIR)/cases/$$name; run=$$(sed -n 's/^Run: //p' $$p); \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  if [ -z "$$run" ]; then echo "FAIL $$name (no Run: line)"; fail=1; continue; fi; \
	  if ! patch -s -p1 -d $$dir < $$p; then echo "FAIL $$name (does not apply)"; fail=1; continue; fi; \
	  if ! verilator --binary --timing -j 2 --no-assert -Wno-fatal -Wno-TIMESCALEMOD --top-module patuxent_pb_tb \
	      -Itb -I$$dir/rtl sim/fakeram_256x128.v sim/fakeregfile_128x64.v $$dir/rtl/*.sv $(SIM_TB) \
	      --Mdir $$dir/obj -o Vpatuxent_pb_tb > $$dir/build.log 2>&1; then \
	    echo "FAIL $$name (build, see $$dir/build.log)"; fail=1; continue; fi; \
	  $$dir/obj/Vpatuxent_pb_tb +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$dir/$$run.log 2>&1; \
	  last=$$(grep -v "^- " $$dir/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH FAIL" ]; then echo "PASS $$name: $$run fails on it"; \
	  else echo "FAIL $$name: $$run ends with '$$last'"; fail=1; fi; \
	done; exit $$fail

# Unit bench of one link bank against a model of its write queue. Its bad inputs are
# tests/cases/unit_*.patch, built without the RTL's assertions and expected to end in UNIT FAIL.
UNIT_DIR ?= build/unit
UNIT_SRC := sim/fakeregfile_128x64.v rtl/pb_regfile_128x64.sv rtl/pb_link_bank.sv
UNIT_TB  := tb/unit/pb_link_bank_tb.sv
UNIT_BIN := $(UNIT_DIR)/obj/Vpb_link_bank_tb
UNIT_CASES := $(wildcard tests/cases/unit_*.patch)

# The C++ is built at -O0, since the build dominates and the run takes well under a second
$(UNIT_BIN): $(UNIT_SRC) $(UNIT_TB)
	@mkdir -p $(UNIT_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD --top-module pb_link_bank_tb $(UNIT_SRC) $(UNIT_TB) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --Mdir $(UNIT_DIR)/obj -o Vpb_link_bank_tb > $(UNIT_DIR)/build.log 2>&1 || { tail -20 $(UNIT_DIR)/build.log; exit 1; }

.PHONY: sim-unit sim-unit-cases
sim-unit: $(UNIT_BIN)
	@$(UNIT_BIN) > $(UNIT_DIR)/link_bank.log 2>&1; \
	grep -h '^SUMMARY\|^ERROR\|%Error' $(UNIT_DIR)/link_bank.log | head -n 5; \
	last=$$(grep -v "^- " $(UNIT_DIR)/link_bank.log | tail -n 1); \
	if [ "$$last" = "UNIT PASS" ]; then echo "PASS link bank unit"; else echo "FAIL link bank unit"; exit 1; fi

sim-unit-cases:
	@fail=0; [ -n "$(UNIT_CASES)" ] || { echo "FAIL no tests/cases/unit_*.patch"; fail=1; }; \
	for p in $(UNIT_CASES); do \
	  name=$$(basename $$p .patch); dir=$(UNIT_DIR)/cases/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < $$p; then echo "FAIL $$name (does not apply)"; fail=1; continue; fi; \
	  if ! verilator --binary --timing -j 2 --no-assert -Wno-fatal -Wno-TIMESCALEMOD --top-module pb_link_bank_tb \
	      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	      sim/fakeregfile_128x64.v $$dir/rtl/pb_regfile_128x64.sv $$dir/rtl/pb_link_bank.sv $(UNIT_TB) \
	      --Mdir $$dir/obj -o Vpb_link_bank_tb > $$dir/build.log 2>&1; then \
	    echo "FAIL $$name (build, see $$dir/build.log)"; fail=1; continue; fi; \
	  $$dir/obj/Vpb_link_bank_tb > $$dir/link_bank.log 2>&1; \
	  last=$$(grep -v "^- " $$dir/link_bank.log | tail -n 1); \
	  if [ "$$last" = "UNIT FAIL" ]; then echo "PASS $$name: unit bench fails on it"; \
	    grep -m 1 '^ERROR' $$dir/link_bank.log; \
	  else echo "FAIL $$name: unit bench ends with '$$last'"; fail=1; fi; \
	done; exit $$fail
