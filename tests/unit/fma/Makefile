REPOSITORY := $(abspath ../../..)
BUILD ?= $(REPOSITORY)/build/unit/fma
VECTORS ?= $(REPOSITORY)/tests/cases/fma/vectors.hex
RTL ?= $(REPOSITORY)/rtl/fma_fp32.sv
MAX_VECTORS ?= 65536
JOBS ?= 4

.PHONY: all model vectors lint sim clean

all: model lint sim

model:
	python3 check_model.py --jobs $(JOBS)

vectors:
	python3 gen_vectors.py --output $(REPOSITORY)/tests/cases/fma/vectors.hex

lint:
	verilator --lint-only -Wall $(RTL)
	yosys -q -p "read_slang $(RTL); hierarchy -check -top fma_fp32; proc; check -assert"

sim:
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/100ps -Wall -j $(JOBS) --top-module tb_fma_fp32 -GMAX_VECTORS=$(MAX_VECTORS) -Mdir $(BUILD)/obj $(RTL) tb_fma_fp32.sv
	$(BUILD)/obj/Vtb_fma_fp32 +vectors=$(VECTORS)

clean:
	rm -rf $(BUILD)
