# place and route stages run in the router, one session a stage, on four
# threads so that runs repeat
PNR_THREADS ?= 4
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit

# this file is an input of every layout stage
PNR_SETUP = tools/laypnr.mk

# $(call pnr_stage,NAME,SCRIPT): run a stage script, log in the results folder
define pnr_stage
	@mkdir -p $(RESULTS_DIR)
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(PNR) $(2) > $(RESULTS_DIR)/$(1).log 2>&1 || { tail -40 $(RESULTS_DIR)/$(1).log; exit 1; }; \
	echo "stage $(1): $$(( $$(date +%s) - start )) s" | tee -a $(RESULTS_DIR)/times.txt
endef

# commands of the router's own, for the flow scripts
export PNR_HOOKS = tools/laypnr_hooks.tcl
