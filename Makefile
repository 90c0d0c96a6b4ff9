include tools/tools.mk
-include formal/model.mk

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

BUILD := build
STAMPS := $(BUILD)/stamps
LEVELS := pcs_tile quenda_pcs
STAGES := floorplan pdn place scan

# sources, package first
RTL_pcs_tile = rtl/pkg/quenda_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
RTL_quenda_pcs = $(RTL_pcs_tile) $(sort $(wildcard rtl/top/*.sv))
BLACKBOX_pcs_tile :=
BLACKBOX_quenda_pcs := pcs_tile

# each level's scripts carry the prefix of their level
PREFIX_pcs_tile := tile
PREFIX_quenda_pcs := top

# the top reads the routed tile's abstract, its slow-corner timing view and its chain table;
# sign-off reads all three timing views
TILE_FINAL_VIEWS := $(BUILD)/pcs_tile/views/pcs_tile.lef \
	$(foreach role,slow typical fast,$(BUILD)/pcs_tile/views/pcs_tile_$(role).lib)
VIEWS_pcs_tile :=
VIEWS_quenda_pcs := $(TILE_FINAL_VIEWS)
SCAN_INPUTS_pcs_tile :=
SCAN_INPUTS_quenda_pcs := $(BUILD)/pcs_tile/scan.odb $(TILE_FINAL_VIEWS)

.PHONY: all synth floorplan pdn place scan views pictures units equiv clean FORCE
all: pcs_tile-route pcs_tile-gds views scan pictures quenda_pcs-route quenda_pcs-gds

# content stamps: a stamp is rewritten only when the file's sum changes, so a stage is
# redone when the content of one of its inputs changes, whatever the file dates say
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

FLOW_COMMON := flow/common.tcl flow/scan_flops.tcl flow/extract.tcl
EXTRA_SCRIPTS_pcs_tile :=
EXTRA_SCRIPTS_quenda_pcs := flow/port_fences.tcl flow/slew_split.tcl

# elapsed seconds of a stage go beside its log
timed = start=$$(date +%s); $(1) > $(2).log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > $(2).time; \
	if [ $$status -ne 0 ]; then tail -20 $(2).log; exit $$status; fi

define level_rules

$(BUILD)/$(1)/rtl.md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $$(RTL_$(1)) | cmp -s - $$@ || md5sum $$(RTL_$(1)) > $$@

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/rtl.md5 $(call stamp,$(SYNTH_SCRIPT) tools/tools.mk constraints/$(1).sdc)
	@mkdir -p $$(@D)
	@echo "synthesis of $(1)"
	@export SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_RTL="$$(RTL_$(1))" SYNTH_BLACKBOX="$(BLACKBOX_$(1))" \
		SYNTH_SDC=constraints/$(1).sdc; $$(call timed,$$(SYNTH_CMD),$$(@D)/synth)
	@grep -m1 -E '^cells ' $$(@D)/results.txt

$(1)_ENV = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=constraints/$(1).sdc \
	FLOW_NETLIST=$(BUILD)/$(1)/synth/$(1).v FLOW_THREADS=$(PNR_THREADS) \
	TILE_LEF=$(BUILD)/pcs_tile/views/pcs_tile.lef TILE_LIB=$(BUILD)/pcs_tile/views/pcs_tile_slow.lib

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/synth/$(1).v $(VIEWS_$(1)) \
		$(call stamp,flow/$(PREFIX_$(1))_floorplan.tcl $(FLOW_COMMON) $(EXTRA_SCRIPTS_$(1)) constraints/$(1).sdc)
	@echo "floorplan of $(1)"
	@export $$($(1)_ENV); $$(call timed,$$(PNR_CMD) flow/$(PREFIX_$(1))_floorplan.tcl,$(BUILD)/$(1)/floorplan)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/floorplan.odb $(call stamp,flow/$(PREFIX_$(1))_pdn.tcl $(FLOW_COMMON))
	@echo "power grid of $(1)"
	@export $$($(1)_ENV); $$(call timed,$$(PNR_CMD) flow/$(PREFIX_$(1))_pdn.tcl,$(BUILD)/$(1)/pdn)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/pdn.odb \
		$(call stamp,flow/$(PREFIX_$(1))_place.tcl $(FLOW_COMMON) $(EXTRA_SCRIPTS_$(1)) constraints/$(1).sdc)
	@echo "placement of $(1)"
	@export $$($(1)_ENV); $$(call timed,$$(PNR_CMD) flow/$(PREFIX_$(1))_place.tcl,$(BUILD)/$(1)/place)

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/place.odb $(SCAN_INPUTS_$(1)) \
		$(call stamp,flow/$(PREFIX_$(1))_scan.tcl flow/scan_stitch.tcl $(FLOW_COMMON) constraints/$(1).sdc)
	@echo "scan chains of $(1)"
	@export $$($(1)_ENV); $$(call timed,$$(PNR_CMD) flow/$(PREFIX_$(1))_scan.tcl,$(BUILD)/$(1)/scan)

$(BUILD)/$(1)/pictures/%.png: $(BUILD)/$(1)/%.odb $(call stamp,flow/picture.tcl)
	@mkdir -p $$(@D)
	@echo "picture of $(1) $$*"
	@export $$($(1)_ENV) PICTURE_DEF=$(BUILD)/$(1)/$$*.def PICTURE_PNG=$$@; \
		$$(call timed,$$(PICTURE_CMD) flow/picture.tcl,$(BUILD)/$(1)/pictures/$$*)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-scan $(1)-pictures
$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-scan: $(BUILD)/$(1)/scan.odb
$(1)-pictures: $(foreach stage,$(STAGES),$(BUILD)/$(1)/pictures/$(stage).png)

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# stages after placement: clock tree, routing, GDS, ECO and the routed tile's views
PYTHON_EXE ?= python3
ROUTE_COMMON := flow/corners.tcl flow/extract.tcl scripts/clock_report.tcl tools/route_hooks.tcl

# the top times the tile by the views of the routed tile and balances against its clock report
CTS_INPUTS_pcs_tile :=
CTS_INPUTS_quenda_pcs := $(TILE_FINAL_VIEWS) $(BUILD)/pcs_tile/final_eco.odb
ROUTE_ENV_pcs_tile :=
ROUTE_ENV_quenda_pcs := TILE_LIB=$(BUILD)/pcs_tile/views/pcs_tile_slow.lib \
	OPEN_EXTRACT_CMD='$(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit' \
	CREDIT_WINDOW_CMD='$(OPENROAD) -no_init -no_splash -threads 1 -exit' \
	FLAT_WINDOW_CMD='$(LAYPNR) -no_init -no_splash -threads 2 -exit' \
	FLAT_TILE_NETLIST_SRC=$(BUILD)/pcs_tile/final_eco.v TILE_SPEF=$(BUILD)/pcs_tile/final_eco.spef
# the top's ECO stage also extracts with OpenROAD (flow/open_extract.tcl), times the credit
# window there one corner and mode a session, as sign-off does (flow/credit_window.tcl), and
# ends with the chip timed flat with the routed tile, as flat timing times it
# (flow/flat_window.tcl)
ECO_SCRIPTS_pcs_tile :=
ECO_SCRIPTS_quenda_pcs := flow/open_extract.tcl flow/credit_trim.tcl flow/credit_window.tcl \
	flow/flat_trim.tcl flow/flat_window.tcl scripts/flat_session.tcl

KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_pcs_tile :=
GDS_LEFS_quenda_pcs := $(BUILD)/pcs_tile/views/pcs_tile.lef
GDS_BLOCKS_pcs_tile :=
GDS_BLOCKS_quenda_pcs := pcs_tile=$(BUILD)/pcs_tile/final.gds

define route_rules

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/scan.odb $(CTS_INPUTS_$(1)) \
		$(call stamp,flow/$(PREFIX_$(1))_cts.tcl $(ROUTE_COMMON) constraints/$(1).sdc)
	@echo "clock tree of $(1)"
	@export $$($(1)_ENV) $(ROUTE_ENV_$(1)); $$(call timed,$$(PNR_CMD) flow/$(PREFIX_$(1))_cts.tcl,$(BUILD)/$(1)/cts)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/cts.odb $(call stamp,flow/$(PREFIX_$(1))_route.tcl $(ROUTE_COMMON) $(EXTRA_SCRIPTS_$(1)))
	@echo "routing of $(1)"
	@export $$($(1)_ENV) $(ROUTE_ENV_$(1)); $$(call timed,$$(PNR_CMD) flow/$(PREFIX_$(1))_route.tcl,$(BUILD)/$(1)/route)

# the routing stage also writes the database after global routing
$(BUILD)/$(1)/groute.odb: $(BUILD)/$(1)/final.odb ;

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final_eco.odb $(GDS_LEFS_$(1)) $(if $(GDS_BLOCKS_$(1)),$(BUILD)/pcs_tile/final.gds) \
		$(call stamp,scripts/merge_gds.py)
	@echo "GDS of $(1)"
	@$$(call timed,$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/$(1)/final_eco.def --top $(1) \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) $(GDS_LEFS_$(1)) --gds $(KIT_GDS) \
		$(if $(GDS_BLOCKS_$(1)),--block $(GDS_BLOCKS_$(1))) --allow-empty 'fake.*' --out $$@,$(BUILD)/$(1)/gds)

$(BUILD)/$(1)/final_eco.odb: $(BUILD)/$(1)/final.odb $(call stamp,flow/$(PREFIX_$(1))_eco.tcl $(ROUTE_COMMON) $(EXTRA_SCRIPTS_$(1)) $(ECO_SCRIPTS_$(1)))
	@echo "ECO of $(1)"
	@export $$($(1)_ENV) $(ROUTE_ENV_$(1)); $$(call timed,$$(PNR_CMD) flow/$(PREFIX_$(1))_eco.tcl,$(BUILD)/$(1)/eco)

$(BUILD)/$(1)/pictures/congestion.png: $(BUILD)/$(1)/final.odb $(call stamp,scripts/congestion_map.py)
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) scripts/congestion_map.py --def $(BUILD)/$(1)/groute.def \
		--report $(BUILD)/$(1)/route_congestion.rpt --out $$@

.PHONY: $(1)-cts $(1)-route $(1)-gds $(1)-eco
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-route: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/pictures/congestion.png \
	$(foreach stage,cts groute final,$(BUILD)/$(1)/pictures/$(stage).png)
$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-eco: $(BUILD)/$(1)/final_eco.odb

endef

$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# tile abstract and timing views from the routed tile, one corner a session
$(TILE_FINAL_VIEWS) &: $(BUILD)/pcs_tile/final_eco.odb $(call stamp,flow/tile_final_views.tcl $(FLOW_COMMON) constraints/pcs_tile.sdc)
	@echo "routed views of pcs_tile"
	@export $(pcs_tile_ENV); for corner in SS TT FF; do \
		export FLOW_CORNER=$$corner; $(call timed,$(PNR_CMD) flow/tile_final_views.tcl,$(BUILD)/pcs_tile/final_views_$$corner) || exit 1; \
	done
	@cp $(BUILD)/pcs_tile/scan_chains.tsv $(BUILD)/pcs_tile/views/scan_chains.tsv

.PHONY: cts route gds eco final-views
cts: $(foreach level,$(LEVELS),$(level)-cts)
route: $(foreach level,$(LEVELS),$(level)-route)
gds: $(foreach level,$(LEVELS),$(level)-gds)
eco: $(foreach level,$(LEVELS),$(level)-eco)
final-views: $(TILE_FINAL_VIEWS)


synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
pdn: $(foreach level,$(LEVELS),$(level)-pdn)
place: $(foreach level,$(LEVELS),$(level)-place)
scan: $(foreach level,$(LEVELS),$(level)-scan)
views: $(TILE_FINAL_VIEWS)
pictures: $(foreach level,$(LEVELS),$(level)-pictures)
equiv: $(foreach level,$(LEVELS),equiv-$(level))

# unit checks: every tests/units/run_*.sh, and a failure when there is none to run
UNIT_SCRIPTS = $(sort $(wildcard tests/units/run_*.sh))
units:
	@test -n "$(UNIT_SCRIPTS)" || { echo "no unit scripts in tests/units"; exit 1; }
	@failed=0; for script in $(UNIT_SCRIPTS); do \
		echo "== $$script"; bash $$script || failed=1; \
	done; exit $$failed

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(STAMPS)

# own checks that sign-off does not make
.PHONY: checks check-floorplan check-slvt check-macro-slack check-drain-latency check-reset-x check-tests check
.PHONY: check-scan check-scan-shift-top
checks: check-floorplan check-slvt check-macro-slack check-drain-latency check-reset-x check-scan check-tests \
	check-power-sources check-router-drc check-mutant-proofs

check-floorplan: $(BUILD)/pcs_tile/scan.odb $(BUILD)/quenda_pcs/scan.odb
	scripts/check_floorplan.sh pcs_tile $(BUILD)/pcs_tile/scan.def
	scripts/check_floorplan.sh quenda_pcs $(BUILD)/quenda_pcs/scan.def

# the bump feed points that sign-off's IR drop check reads, against those of the built grid
.PHONY: check-power-sources
check-power-sources: $(BUILD)/quenda_pcs/pdn.odb
	python3 scripts/check_power_sources.py signoff/quenda_pcs.toml $(BUILD)/quenda_pcs/power_sources.toml

# the router's violation reports of the route stage and of each ECO pass that routed, both
# levels even when the first fails
.PHONY: check-router-drc
check-router-drc: $(BUILD)/pcs_tile/final_eco.odb $(BUILD)/quenda_pcs/final_eco.odb
	@status=0; for level in $(LEVELS); do \
		python3 scripts/check_router_drc.py $$level --build $(BUILD) || status=1; \
	done; exit $$status

# on the netlists of the layout, since repairs and the ECO's threshold swaps add SLVT cells
check-slvt: $(BUILD)/pcs_tile/final_eco.odb $(BUILD)/quenda_pcs/final_eco.odb
	python3 scripts/check_slvt.py $(BUILD)/quenda_pcs/final_eco.v $(BUILD)/pcs_tile/final_eco.v

# on the routed tile, its extracted wires and its clock tree
check-macro-slack: $(BUILD)/pcs_tile/final_eco.odb
	CHECK_LEVEL=pcs_tile CHECK_DEF=$(BUILD)/pcs_tile/final_eco.def CHECK_SPEF=$(BUILD)/pcs_tile/final_eco.spef \
		timeout 900 $(OPENROAD) -no_init -no_splash -exit scripts/check_macro_slack.tcl

check-drain-latency:
	SIMULATOR="$(SIM_CMD)" scripts/check_drain_latency.sh

check-reset-x:
	SIMULATOR="$(SIM_CMD)" scripts/check_reset_x.sh 32

# chains of both levels, and a shift through every chain of each level
check-scan: check-scan-shift-top
check-scan: $(BUILD)/pcs_tile/scan.odb $(BUILD)/quenda_pcs/scan.odb
	python3 scripts/check_scan_chains.py $(BUILD)/pcs_tile/scan.v --top pcs_tile --chains 4
	python3 scripts/check_scan_chains.py $(BUILD)/quenda_pcs/scan.v --top quenda_pcs --chains 36 \
		--block pcs_tile=$(BUILD)/pcs_tile/scan.v:4
	SIMULATOR="$(SIM_CMD)" scripts/scan_shift_sim.sh pcs_tile 4 $(BUILD)/pcs_tile/scan_chains.tsv \
		$(BUILD)/pcs_tile/scan.v

check-scan-shift-top: $(BUILD)/pcs_tile/scan.odb $(BUILD)/quenda_pcs/scan.odb
	SIMULATOR="$(SIM_CMD)" scripts/scan_shift_sim.sh quenda_pcs 36 $(BUILD)/quenda_pcs/scan_chains.tsv \
		$(BUILD)/quenda_pcs/scan.v $(BUILD)/pcs_tile/scan.v

# the top's mutant survivors proved at their own module's outputs, where sign-off's proofs
# cannot run (signoff/pending)
.PHONY: check-mutant-proofs
check-mutant-proofs:
	MUTANT_PROOFS_OUT=$(BUILD)/mutant_proofs scripts/mutant_proofs.sh tests/cases/mutant_proofs.tsv

check-tests:
	SIMULATOR="$(SIM_CMD)" tests/checks/run_check_tests.sh

# the chip timed flat in every mode, both netlists with the router's extraction of each level
# (the ECO stage's SPEF), setup at SS and hold at SS and FF, one session each; the bad-input
# cases first. the tile's whole sign-off run, when there is one, gives its own hold beside
FLAT_TIMEOUT ?= 1800
.PHONY: check-flat-timing
check-flat-timing: $(BUILD)/pcs_tile/final_eco.odb $(BUILD)/quenda_pcs/final_eco.odb
	PNR_CMD='$(PNR_CMD)' tests/cases/flat_timing_bad.sh
	PNR_CMD='$(PNR_CMD)' FLAT_THREADS=$(PNR_THREADS) FLAT_TIMEOUT=$(FLAT_TIMEOUT) FLAT_OUT=$(BUILD)/flat \
		FLAT_TOP_NETLIST=$(BUILD)/quenda_pcs/final_eco.v FLAT_TILE_NETLIST=$(BUILD)/pcs_tile/final_eco.v \
		FLAT_TOP_SPEF=$(BUILD)/quenda_pcs/final_eco.spef FLAT_TILE_SPEF=$(BUILD)/pcs_tile/final_eco.spef \
		FLAT_TILE_SIGNOFF=$(wildcard $(BUILD)/signoff/pcs_tile/report.json) scripts/flat_timing.sh

# memory BIST started and read back by configuration packets on the routed netlists of both
# levels, and the same run with a stuck-at bit in one macro, which must fail
.PHONY: check-bist-netlist
check-bist-netlist: $(BUILD)/pcs_tile/final_eco.odb $(BUILD)/quenda_pcs/final_eco.odb
	SIMULATOR="$(SIM_CMD)" scripts/bist_netlist_sim.sh $(BUILD)/quenda_pcs/final_eco.v $(BUILD)/pcs_tile/final_eco.v
	SIMULATOR="$(SIM_CMD)" tests/cases/bist_netlist_fault.sh $(BUILD)/quenda_pcs/final_eco.v $(BUILD)/pcs_tile/final_eco.v

# the test command: every check that a landing must pass
check:
	tests/check.sh
