# Settings of the functional ECO, on top of the flow's

# Global routing of the changed nets only: the other nets keep their routed wires, so less capacity is held back
# for detailed routing than in the full run
set eco_routing_adjustment 0.15
