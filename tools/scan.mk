# ============================================================================
# scan.mk  Simulator command of the scan shift simulation
# ============================================================================

# Four states from X with the cells' timing off; the seed draws the pattern
SCAN_SEED      ?= 1
SCAN_SIM_RUN    = poppy sim -nospecify --seed $(SCAN_SEED)
