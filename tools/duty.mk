# simulator of the macro duty count, which appends its file list and then the
# run's plusargs
DUTY_SIMULATOR = poppy sim --threads 2 --timescale 1ns/1ps --top rxb_tb -f
DUTY_REVISION ?=
DUTY_DIR = build/duty$(GRADE_SUFFIX)$(if $(DUTY_REVISION),_$(DUTY_REVISION))

.PHONY: macro-duty

# duty of each macro clock pin on the workload run, of the worktree's RTL or of
# DUTY_REVISION's
macro-duty:
	rm -rf $(DUTY_DIR)
	python3 scripts/macro_duty.py --design design$(GRADE_SUFFIX).json $(if $(DUTY_REVISION),--revision $(DUTY_REVISION)) \
	  --simulator '$(DUTY_SIMULATOR)' --out $(DUTY_DIR) --table $(DUTY_DIR)/duty.rst
