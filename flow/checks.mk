# Project checks on the laid-out levels

.PHONY: own-checks-slice own-checks-top checks-selftest scan-check-slice scan-check-top slvt-check-slice \
  slvt-check-top utilization-check channel-check clock-layers-slice clock-layers-top flat-timing skew-check ir-check

CHECKS := build/checks
SLICE_FINAL ?= $(SLICE)/final
TOP_FINAL ?= $(TOP)/final

# Sign-off runs whose extracted parasitics and reports the checks read
SLICE_SIGNOFF ?= build/signoff/wcu_slice
TOP_SIGNOFF ?= build/signoff/top-whole
SLICE_SPEF ?= $(SLICE_SIGNOFF)/parasitics/{CORNER}.spef
TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics/{CORNER}.spef

# Scan shift through every chain
scan-check-slice:
	$(PYTHON) scripts/checks/scan_shift.py $(SLICE_FINAL).v --top wcu_slice --chain clk:scan_in:scan_out \
	  --build $(CHECKS)/scan_slice

scan-check-top:
	$(PYTHON) scripts/checks/scan_shift.py $(TOP_FINAL).v $(SLICE_FINAL).v --top bowfin_wcu \
	  --chain 'clk:scan_in[0]:scan_out[0]' --chain 'clk:scan_in[1]:scan_out[1]' \
	  --chain 'clk:scan_in[2]:scan_out[2]' --chain 'clk:scan_in[3]:scan_out[3]' \
	  --chain 'clk:scan_in[4]:scan_out[4]' --chain 'ring_clk:scan_in[5]:scan_out[5]' --build $(CHECKS)/scan_top

# SLVT share of each level's own cells
slvt-check-slice:
	$(PYTHON) scripts/checks/slvt_share.py $(SLICE_FINAL).v --module wcu_slice

slvt-check-top:
	$(PYTHON) scripts/checks/slvt_share.py $(TOP_FINAL).v --module bowfin_wcu

# Slice utilization on the placed database, before the clock tree and hold buffers
utilization-check:
	$(PYTHON) flow/check_floorplan.py $(SLICE)/3_place.odb --outline-tolerance

# Plain channels between the top's macros
channel-check:
	$(PYTHON) scripts/checks/top_channels.py $(TOP)/3_place.odb

# Clock nets above the leaf level on the trunk layers
clock-layers-slice:
	$(PYTHON) scripts/checks/clock_layers.py $(SLICE_FINAL).odb --clocks clk --layers M5 M6

clock-layers-top:
	$(PYTHON) scripts/checks/clock_layers.py $(TOP_FINAL).odb --clocks clk ring_clk --layers M6 M7

# Flat timing, then skew and insertion delay at the port registers of both levels
flat-timing:
	$(PYTHON) scripts/checks/flat_timing.py --top-netlist $(TOP_FINAL).v --slice-netlist $(SLICE_FINAL).v \
	  --top-spef '$(TOP_SPEF)' --slice-spef '$(SLICE_SPEF)' --out $(CHECKS)/flat

skew-check:
	$(PYTHON) scripts/checks/clock_skew.py $(CHECKS)/flat/latency.tsv

# Static IR drop of both levels on each rail
ir-check:
	$(PYTHON) scripts/checks/ir_sum.py $(SLICE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

# Run every check of a level and report each result
own-checks-slice:
	@failed=""; \
	for check in scan-check-slice slvt-check-slice utilization-check clock-layers-slice; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the slice: FAIL ($$failed )"; exit 1; fi; \
	echo "own checks of the slice: PASS"

own-checks-top:
	@failed=""; \
	for check in xcheck scan-check-top slvt-check-top channel-check clock-layers-top flat-timing skew-check ir-check; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the top: FAIL ($$failed )"; exit 1; fi; \
	echo "own checks of the top: PASS"

# Every check must fail on its bad input
checks-selftest:
	bash tests/checks/run.sh
