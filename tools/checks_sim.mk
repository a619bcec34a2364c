# ===========================================================================
# checks_sim.mk : poppy command of the scan and reset checks
# ===========================================================================

CHECKS_SIMULATOR   ?= poppy
CHECKS_SIM_THREADS ?= 4

# $(call four_state_sim,TOP,FILE_LIST,LOG,PLUSARGS) compiles and runs TOP
# in four states from the files of FILE_LIST. Registers and cells start at
# X. Cell timing is off (-nospecify), so the kit's models run without
# delays. Exit code 1 means an $error, $fatal or failed assertion.
four_state_sim = $(CHECKS_SIMULATOR) sim -f $(2) --top $(1) -nospecify \
  --threads $(CHECKS_SIM_THREADS) --build-threads $(CHECKS_SIM_THREADS) $(4) >$(3) 2>&1
