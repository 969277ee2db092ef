# Scan shift runs in the four-state simulator

# Verilator lets a chain of the kit's flops, which are primitives, take the
# new value of the flop before on the same edge, so the scan shift runs here.
# The argument file that flow/scan_shift.py writes replaces {list}.
SCAN_SIMULATOR = poppy sim --timescale 1ns/1ps --threads 1 --build-threads $(SCAN_THREADS) \
	--cache $(SCAN_DIR)/cache -nospecify -f {list}
