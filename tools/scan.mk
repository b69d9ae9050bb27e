# SCAN SHIFT SIMULATION
# The four-state simulator runs the shift of every chain, on at most
# SCAN_THREADS threads.
SCAN_THREADS  ?= 3
SCAN_SIM_CMD   = $(SIM_CMD) --threads $(SCAN_THREADS)
