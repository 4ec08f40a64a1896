# =============================================================================
# checks.mk : simulator command of the four-state check
# =============================================================================

# The SRAM models need FUNCTIONAL for their behavioural cores without timing
# checks. The RTL files set no time unit, so one is given for them.
XCHECK_SIMULATE = $(SIMULATE) $(SIM_OPTIONS) --threads $(THREADS) -D FUNCTIONAL \
                  --timescale 1ns/1ps --top xcheck_tb
