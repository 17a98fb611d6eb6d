# scan shift through every chain of the routed netlist, in four states from X
.PHONY: scan-flush scan-flush-fault

SCAN_FLUSH = $(BUILD)/scan_flush
SCAN_CHAINS ?= $(BUILD)/stitch/chains.txt
SCAN_FLUSH_THREADS = 4
SCAN_FLUSH_TIMEOUT_S = 1200
SCAN_FLUSH_FAULTS = scan_skip_flop scan_swap_ends

SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(addprefix $(SCAN_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SCAN_FLUSH_SOURCES = $(SCAN_CELLS) views/fakeram_256x64.v views/fakeregfile_128x64.v checks/scan_flush.sv

# Netlist of the routed database into folder $(1), with the edit $(2) if
# given. The kit models the RVT cells alone, so every LVT and SLVT cell is
# renamed to its RVT twin, which has the same function.
scan_flush_netlist = mkdir -p $(1) && \
  DB=$(ROUTED_DB) NETLIST=$(1)/route.v EDIT=$(2) \
  $(PNR_RUN) -log $(1)/netlist.log checks/scan_flush_netlist.tcl > /dev/null \
  || { tail -20 $(1)/netlist.log; exit 1; }; \
  sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(1)/route.v > $(1)/netlist.v || exit 1

# flush of the netlist in folder $(1), log in $(1)/flush.log
scan_flush_sim = timeout $(SCAN_FLUSH_TIMEOUT_S) $(SIM) sim -nospecify \
  --threads $(SCAN_FLUSH_THREADS) --build-threads $(SCAN_FLUSH_THREADS) --timescale 1ns/1ps \
  $(SCAN_FLUSH_SOURCES) $(1)/netlist.v --top tb_scan_flush +chains=$(SCAN_CHAINS) > $(1)/flush.log 2>&1

scan-flush: $(ROUTED_DB) $(SCAN_CHAINS) $(SCAN_FLUSH_SOURCES) checks/scan_flush_netlist.tcl
	@$(call scan_flush_netlist,$(SCAN_FLUSH),)
	@start=$$(date +%s); $(call scan_flush_sim,$(SCAN_FLUSH)); status=$$?; \
	  sed -n '/^scan flush:/p; /^chain /,/^SCAN FLUSH/p' $(SCAN_FLUSH)/flush.log; \
	  echo "scan-flush: simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -qx "SCAN FLUSH PASS" $(SCAN_FLUSH)/flush.log \
	  || { grep -m5 -iE "error|fatal" $(SCAN_FLUSH)/flush.log; exit 1; }

# Each case breaks the chains of a copy of the database. The flush must fail
# and its log must hold every line that the case expects.
scan-flush-fault: $(ROUTED_DB) $(SCAN_CHAINS) $(SCAN_FLUSH_SOURCES) checks/scan_flush_netlist.tcl
	@for fault in $(SCAN_FLUSH_FAULTS); do \
	  case=tests/cases/$$fault.tcl; folder=$(SCAN_FLUSH)/$$fault; \
	  test -f $$case || { echo "$$fault: no case file"; exit 1; }; \
	  $(call scan_flush_netlist,$$folder,$$case); \
	  if $(call scan_flush_sim,$$folder); then echo "$$fault: not refused"; exit 1; fi; \
	  grep -q "^SCAN FLUSH FAIL" $$folder/flush.log || { echo "$$fault: the flush did not finish"; tail -5 $$folder/flush.log; exit 1; }; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expected" || { echo "$$fault: the case expects nothing"; exit 1; }; \
	  echo "$$expected" | while IFS= read -r line; do \
	    grep -qF -- "$$line" $$folder/flush.log || { echo "$$fault: refused, but without \"$$line\""; exit 1; }; \
	  done || exit 1; \
	  echo "$$fault: refused"; echo "$$expected" | sed 's/^/  /'; \
	done
