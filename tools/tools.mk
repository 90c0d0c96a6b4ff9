# tool commands
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# synthesis: tools/synth.tcl reads its inputs from these variables
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_CMD = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(GATESYN) --run-record $(@D)/run.json $(SYNTH_SCRIPT)

# floorplan, power grid and placement: OpenROAD Tcl scripts
PNR_CMD = $(LAYPNR) -no_init -no_splash -threads $(PNR_THREADS) -exit

# pictures: OpenROAD itself, which reads the DEF (the router's database format differs)
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit

# four-state simulation for the own checks
SIM_CMD ?= poppy sim --threads 2 --build-threads 2

# equivalence: tools/equiv.sh proves a level's last netlist equal to its RTL
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 900
EQUIV_CMD = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) bash tools/equiv.sh

# last stage of each level and the netlist that the stage writes
EQUIV_STAGE_pcs_tile ?= eco
EQUIV_STAGE_quenda_pcs ?= eco
EQUIV_NETLIST_scan := scan.v
EQUIV_NETLIST_route := final.v
EQUIV_NETLIST_eco := final_eco.v

# the level's RTL list and black boxes come from the Makefile when the recipe runs
.PHONY: equiv-pcs_tile equiv-quenda_pcs
equiv-pcs_tile: pcs_tile-$(EQUIV_STAGE_pcs_tile)
equiv-quenda_pcs: quenda_pcs-$(EQUIV_STAGE_quenda_pcs)
equiv-pcs_tile equiv-quenda_pcs: equiv-%:
	@EQUIV_RTL="$(RTL_$*)" EQUIV_BLACKBOX="$(BLACKBOX_$*)" $(EQUIV_CMD) $* build/$*/$(EQUIV_NETLIST_$(EQUIV_STAGE_$*))

# laypnr options of its own for the clock tree stages
export FLOW_HOOKS := tools/route_hooks.tcl
