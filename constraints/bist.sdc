# BIST runs at the functional clocks and port budgets, with the BIST ports of the SRAMs selected by registers.
source constraints/func.sdc
