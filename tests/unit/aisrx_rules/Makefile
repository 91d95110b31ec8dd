# Top-level testbench with the internal rules bound in, every run of design.json
ROOT := $(abspath ../../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/aisrx_rules
PYTHON ?= python3

DESIGN := $(ROOT)/design.json
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join('$(RTL)/' + name[4:] for name in json.load(open('$(DESIGN)'))['files']))")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join('$(ROOT)/' + name for name in json.load(open('$(DESIGN)'))['bench']['files']))")
PERIOD := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN)'))['clocks'][0]['period_ns'])")

.PHONY: run
run: $(BUILD)/obj/aisrx_tb
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(DESIGN)'))['bench']['plusargs']))" > $(BUILD)/runs.txt; failed=0; \
	cd $(ROOT); while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(BUILD)/obj/aisrx_tb $$args +period_ns=$(PERIOD) > $(BUILD)/$$name.log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $(BUILD)/$$name.log && ! grep -q -e '^BENCH FAIL' -e '^%Error' $(BUILD)/$$name.log; then \
	    result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %s  %s\n' "$$name" "$$result" "$$(grep '^rules:' $(BUILD)/$$name.log)"; \
	done < $(BUILD)/runs.txt; \
	printf '%d runs failed\n' "$$failed"; \
	test $$failed -eq 0

$(BUILD)/obj/aisrx_tb: $(RTL_FILES) $(BENCH_FILES) rules.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module aisrx_tb --Mdir $(BUILD)/obj -o aisrx_tb $(RTL_FILES) $(BENCH_FILES) rules.sv \
	  > $(BUILD)/build.log 2>&1 || (tail -n 40 $(BUILD)/build.log; exit 1)
