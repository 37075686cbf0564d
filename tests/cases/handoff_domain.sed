# Name an instance that the netlist does not hold as the switched domain
s/-elements {u_upper_bank}/-elements {u_upper_bank_sw}/
