# Project checks on the final layouts, and their fault run

.PHONY: checks-slice checks-top checks-slice-eco checks-top-eco check-faults

checks-slice:
	bash scripts/checks/run.sh cde_slice

checks-top:
	bash scripts/checks/run.sh cde_top

# Stepping B, against the ECO's constraints
checks-slice-eco:
	bash scripts/checks/run.sh cde_slice_eco

checks-top-eco:
	bash scripts/checks/run.sh cde_top_eco

check-faults:
	bash scripts/checks/faults.sh
