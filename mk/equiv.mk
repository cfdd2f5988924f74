# Placed netlist against the RTL

.PHONY: equiv
equiv:
	$(EQUIV_RUN)
