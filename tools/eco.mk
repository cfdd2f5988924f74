# Commands of the functional ECO, included by mk/eco.mk

# Registers changed by the ECO: random vectors, then the checker's register-by-register proof that no other
# register changed
ECO_CHANGED_THREADS := 4
ECO_CHANGED_WALL_S := 600
ECO_CHANGED_RUN = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" DESIGN_TOP=$(DESIGN_TOP) \
	EQUIV_TOOL=$(EQUIV_TOOL) tools/eco_changed.sh
