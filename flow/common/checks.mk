# Scan shift and reset simulations

.PHONY: rlp_bank-shift-sim ingham_rlp-shift-sim reset-x-sim crossing-reset-sim

CHECK_ENV = SIM_CHECK="$(SIM_CHECK)" THREADS=$(THREADS)

# Shift through every chain of a routed netlist
rlp_bank-shift-sim: rlp_bank-finish
	$(CHECK_ENV) python3 scripts/scan_shift.py rlp_bank

ingham_rlp-shift-sim: ingham_rlp-finish
	$(CHECK_ENV) python3 scripts/scan_shift.py ingham_rlp

# Reset the RTL of the top and of a bank from an unknown state
reset-x-sim:
	$(CHECK_ENV) python3 scripts/reset_x_check.py

# Reset either domain or drop lock across a register access
crossing-reset-sim:
	$(CHECK_ENV) python3 scripts/crossing_reset_check.py
