# ===========================================================================
# bench.mk  Verilator build and runs of the top-level testbench
# ===========================================================================
#
# Included by the top Makefile, or used alone from the repository root:
#   make -f tb/bench.mk bench
#   make -f tb/bench.mk bench BENCH_ONLY="test=spi test=jtag"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
BENCH_KIT     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_RTL     := $(sort $(wildcard rtl/*.sv))
BENCH_MODELS  := $(sort $(wildcard tb/models/*.v))
BENCH_CELLS   := $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                 $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_TB      := tb/irb_chip_tb.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB)

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# A run is named by its plusargs joined with commas. Each run also gets
# +period_ns with the core clock period, as the sign-off runs do. The
# control-heavy runs start from random register contents, so that a flop
# without its reset shows.
BENCH_PERIOD_NS ?= 8.51
BENCH_RUNS      := test=workload \
                   test=throughput \
                   test=tracks,case=tracks:slots:slot_gap \
                   test=review,case=review_wide:sweep_start \
                   test=review,case=review_sparse:long_pri \
                   test=review,case=review_switch:long_slot \
                   test=spi,verilator+rand+reset+2 \
                   test=jtag,verilator+rand+reset+2 \
                   test=mbist,case=bitmap_fill:throughput \
                   test=mbist_fault,mem_fault=all,mem_fault_addr=511,mem_fault_bit=31,mem_fault_value=0 \
                   test=mbist_fault,mem_fault=u_pred.u_bitmap_mem,mem_fault_port=0,mem_fault_addr=200 \
                   test=resets,case=throughput,verilator+rand+reset+2
BENCH_ONLY      ?= $(BENCH_RUNS)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
BENCH_DIR   := build/bench
BENCH_BIN   := $(BENCH_DIR)/obj/Vbench
BENCH_FLAGS := --binary --timing --assert --timescale 1ns/1ps \
               -j 2 --threads 1 -MAKEFLAGS OPT_FAST=-O1 \
               --x-initial unique --x-assign unique \
               -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
               -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
               --top-module irb_chip_tb --prefix Vbench -o Vbench

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES)
	@test -n "$(BENCH_RTL)" || { echo "bench: no RTL in rtl/"; exit 1; }
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; echo "bench: build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# ---------------------------------------------------------------------------
# Run all
# ---------------------------------------------------------------------------
# A run passes when its last line before Verilator's own report is BENCH
# PASS and it printed neither BENCH FAIL nor a Verilator error.
bench: $(BENCH_BIN)
	@failed=0; \
	printf '%-48s %-6s %8s\n' run result seconds > $(BENCH_DIR)/summary.txt; \
	for run in $(BENCH_ONLY); do \
	  log=$(BENCH_DIR)/run.$$run.log; \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) $$start" | awk '{print $$1 - $$2}'); \
	  last=$$(grep -v -E '^- |^FIGURE |^\s*$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-48s %-6s %8.1f\n' $$(echo $$run | cut -c 1-48) $$result $$seconds >> $(BENCH_DIR)/summary.txt; \
	done; \
	cat $(BENCH_DIR)/summary.txt; \
	for run in $(BENCH_ONLY); do grep -h '^FIGURE' $(BENCH_DIR)/run.$$run.log; done; \
	test $$failed -eq 0
