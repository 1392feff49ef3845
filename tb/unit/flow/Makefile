# ============================================================================
# Makefile : flow table and tracker unit testbenches
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/flow/tb
RTL   := $(ROOT)/rtl

VERILATOR := verilator
FLAGS     := --cc --exe --build -j 2 -O2 --x-assign unique --x-initial unique -CFLAGS -O2

.PHONY: all flow_table tracker_array plants mutants clean

all: flow_table tracker_array

# ============================================================================
# Flow table
# ============================================================================

$(BUILD)/flow_table/Vflow_table: flow_table_tb.cpp $(RTL)/tsa_pkg.sv $(RTL)/flow_table_ram.sv $(RTL)/flow_table.sv
	mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) --Mdir $(BUILD)/flow_table --top-module flow_table \
	  $(RTL)/tsa_pkg.sv $(RTL)/flow_table_ram.sv $(RTL)/flow_table.sv flow_table_tb.cpp

flow_table: $(BUILD)/flow_table/Vflow_table
	python3 -c "import zlib; print('%08x' % zlib.crc32(bytes.fromhex('0a0000010a000002303904d206')))" > $(BUILD)/crc_zlib.txt
	$(BUILD)/flow_table/Vflow_table --crc > $(BUILD)/crc_tb.txt
	diff $(BUILD)/crc_zlib.txt $(BUILD)/crc_tb.txt
	timeout 900 $(BUILD)/flow_table/Vflow_table

# ============================================================================
# Trackers
# ============================================================================

$(BUILD)/tracker_array/Vtracker_array: tracker_array_tb.cpp $(RTL)/tsa_pkg.sv $(RTL)/tracker_heap.sv $(RTL)/tracker_array.sv
	mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) --public-flat-rw --Mdir $(BUILD)/tracker_array --top-module tracker_array \
	  $(RTL)/tsa_pkg.sv $(RTL)/tracker_heap.sv $(RTL)/tracker_array.sv tracker_array_tb.cpp

tracker_array: $(BUILD)/tracker_array/Vtracker_array
	timeout 900 $(BUILD)/tracker_array/Vtracker_array

# ============================================================================
# Planted faults
# ============================================================================

# Each run must end with exit code 1, the code of a failed comparison.
plants: $(BUILD)/flow_table/Vflow_table $(BUILD)/tracker_array/Vtracker_array
	timeout 900 $(BUILD)/flow_table/Vflow_table --plant=1; test $$? -eq 1
	timeout 900 $(BUILD)/flow_table/Vflow_table --plant=2; test $$? -eq 1
	timeout 900 $(BUILD)/tracker_array/Vtracker_array --plant=1; test $$? -eq 1
	timeout 900 $(BUILD)/tracker_array/Vtracker_array --plant=2; test $$? -eq 1

mutants:
	sh mutants.sh

clean:
	rm -rf $(BUILD)
