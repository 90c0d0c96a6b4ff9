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
