# CLOCK GATE DUTY
# The enable duty of every clock gate on the bench's workload, from the RTL.
.PHONY: gate-duty

gate-duty:
	bash tests/gate_duty/gate_duty.sh
