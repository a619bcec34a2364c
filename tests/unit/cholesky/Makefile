# ============================================================================
# Makefile : Cholesky engine unit testbench
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD   ?= $(ROOT)/build/unit/cholesky
SEED    ?= 1
VECTORS := $(BUILD)/cholesky_vectors.hex
BINARY  := $(BUILD)/obj/Vcfe_cholesky_tb
SOURCES := $(shell sed 's|^|$(ROOT)/|' $(ROOT)/tests/unit/cholesky/cholesky.f)

.PHONY: run vectors clean

run: $(BINARY) $(VECTORS)
	$(BINARY) +vectors=$(VECTORS) +verilator+seed+$(SEED)

vectors: $(VECTORS)

$(VECTORS): $(ROOT)/tests/unit/cholesky/gen_cholesky_vectors.py $(wildcard $(ROOT)/model/*.py)
	mkdir -p $(BUILD)
	cd $(ROOT) && python3 tests/unit/cholesky/gen_cholesky_vectors.py --output $@

$(BINARY): $(SOURCES)
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing --assert -j 4 --top-module cfe_cholesky_tb \
	  --Mdir $(BUILD)/obj -f tests/unit/cholesky/cholesky.f

clean:
	rm -rf $(BUILD)
