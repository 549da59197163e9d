# Simulator and netlist export calls of the scan-shift and reset simulations

THREADS ?= 4
CPUS ?= 0-3

SIMULATOR = taskset -c $(CPUS) poppy sim --threads $(THREADS) --timescale 1ns/1ps --seed 1
NETLIST_EXPORT = taskset -c $(CPUS) laypnr -threads $(THREADS) -no_splash -exit

# Kit cell models without timing. Flops and latches switch 1 ns after their clock edge, so that data never races a
# clock that reaches them later through buffers or gates of zero delay.
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_CELLS = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v

# Random two-state start of the whole top, from seed $(1). The fast form gave the same results as the plain one on
# the reset bench, good and broken RTL alike, in a tenth of the time.
two_state = --two-state=random:$(1) --two-state-module pic_top --two-state-fast

# $(1) bench top, $(2) sources and plusargs, $(3) log
define simulate
mkdir -p $(dir $(3))
$(SIMULATOR) $(SIM_CELLS) $(2) --top $(1) > $(3) 2>&1 || { grep -E -A1 '^(ERROR|FATAL|error)' $(3) | head -40; exit 1; }
endef

# $(1) level, $(2) its database, $(3) the folder for the netlist and chain table
define export_netlist
mkdir -p $(3)/logs
DESIGN=$(1) DATABASE=$(2) SIMS_DIR=$(3) TMPDIR=/tmp $(NETLIST_EXPORT) -log $(3)/logs/export_$(1).log \
	scripts/scan_shift/export.tcl > /dev/null 2>&1 || { tail -20 $(3)/logs/export_$(1).log; exit 1; }
endef
