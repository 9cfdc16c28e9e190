# scan shift through the routed netlists

SCAN_SHIFT_WORK = build/scan_shift
SCAN_TILE_NETLIST ?= build/ddc_tile/results/asap7/ddc_tile/base/6_final.v
SCAN_TOP_NETLIST ?= build/zebu_ddc/results/asap7/zebu_ddc/base/6_final.v

SCAN_SHIFT = python3 checks/scan_shift.py --simulate tools/scan_shift.sh --threads $(THREADS) \
  --platform $(FLOW_HOME)/platforms/asap7
SCAN_SHIFT_TILE = $(SCAN_SHIFT) --top ddc_tile --clock clk --reset rst_n --set scan_en=1
SCAN_SHIFT_TOP = $(SCAN_SHIFT) --top zebu_ddc --clock clk --clock apb_pclk --reset rst_n --reset apb_presetn \
  --set scan_en=1 --set scan_mode=1

.PHONY: scan-shift-tile scan-shift-tile-bad scan-shift-top

scan-shift-tile:
	mkdir -p $(SCAN_SHIFT_WORK)/tile
	$(SCAN_SHIFT_TILE) --work $(SCAN_SHIFT_WORK)/tile $(SCAN_TILE_NETLIST) > $(SCAN_SHIFT_WORK)/tile.txt; \
	status=$$?; cat $(SCAN_SHIFT_WORK)/tile.txt; exit $$status

scan-shift-top:
	mkdir -p $(SCAN_SHIFT_WORK)/top
	$(SCAN_SHIFT_TOP) --work $(SCAN_SHIFT_WORK)/top $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) > $(SCAN_SHIFT_WORK)/top.txt; \
	status=$$?; cat $(SCAN_SHIFT_WORK)/top.txt; exit $$status

# Damaged copies tie one pin of the Nth scan flop in netlist order to 0. The awk
# program exits 1 when that pin is not found, so the copy is never left intact.
SCAN_SHIFT_DAMAGE = /^ *SDF/ { count++; inside = (count == flop) } \
  inside && !done && sub("\\." pin "\\([^)]*\\)", "." pin "(1\047b0)") { done = 1 } \
  { print } /;/ { inside = 0 } END { exit !done }

# $(call scan_shift_bad,PIN,FLOP,PATTERN,DAMAGE): the check must fail with PATTERN on a chain line
scan_shift_bad = \
  awk -v flop=$(2) -v pin=$(1) '$(SCAN_SHIFT_DAMAGE)' $(SCAN_TILE_NETLIST) > $(SCAN_SHIFT_WORK)/tile_bad/$(1).v \
    || { echo "scan shift: no pin $(1) on scan flop $(2) to damage"; exit 1; }; \
  if $(SCAN_SHIFT_TILE) --work $(SCAN_SHIFT_WORK)/tile_bad/$(1) $(SCAN_SHIFT_WORK)/tile_bad/$(1).v \
    > $(SCAN_SHIFT_WORK)/tile_bad/$(1).txt; then \
    cat $(SCAN_SHIFT_WORK)/tile_bad/$(1).txt; echo "scan shift check missed $(4)"; exit 1; fi; \
  grep -E '^chain .*FAIL .*$(3)' $(SCAN_SHIFT_WORK)/tile_bad/$(1).txt \
    || { cat $(SCAN_SHIFT_WORK)/tile_bad/$(1).txt; echo "scan shift check failed on $(4), but not for it"; exit 1; }; \
  tail -1 $(SCAN_SHIFT_WORK)/tile_bad/$(1).txt

scan-shift-tile-bad:
	mkdir -p $(SCAN_SHIFT_WORK)/tile_bad
	$(call scan_shift_bad,SI,700,does not close,a scan input tied to 0)
	$(call scan_shift_bad,SE,1500,wrong and,a scan enable tied to 0)
	@echo "scan shift check: both damaged copies were caught"
