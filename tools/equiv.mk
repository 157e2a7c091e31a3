# equivalence checker, with a reference of the rtl written by synthesis

# scan outputs exist only in the layout; scan enable is held low by the job
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_WALL_S ?= 600

EQUIV_DESIGN ?= design.json

EQUIVALENCE = EQUIV_DESIGN=$(EQUIV_DESIGN) EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh
