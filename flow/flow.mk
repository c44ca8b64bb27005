# Flow from synthesis to GDS: make flow, or one stage by its database

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 4
# The clock, routing, ECO and final stages run at a count of their own,
# pinned like the placement's so that a run repeats exactly
FLOW_LATE_THREADS ?= 12
FLOW_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit

# Outline in um, 3:2 for 52% utilization at the start of global placement,
# with scan flops and macros; fixed at RTL freeze
FLOW_DIE ?= 2544 1696

# One row in every FLOW_BAND_ROWS is kept in the pin channels and the corridor
FLOW_BAND_ROWS ?= 3

# Share of the violating endpoints that timing repair at placement works on
FLOW_TNS_PERCENT ?= 50

FLOW_SDC ?= constraints/tcon_od_func.sdc
FLOW_SHIFT_SDC ?= constraints/tcon_od_shift.sdc

export FLOW_BUILD FLOW_THREADS FLOW_FILES FLOW_DIE FLOW_SDC FLOW_TNS_PERCENT FLOW_BAND_ROWS TAPS

FLOW_SETUP := flow/setup.tcl
FLOW_RUN = mkdir -p $(FLOW_BUILD) && /usr/bin/time -f "$@ %e s %M kB" -a -o $(FLOW_BUILD)/times.txt

.PHONY: flow synth floorplan scan pdn place cts route eco final gds flow-check flow-clean

# A stage that fails leaves no database behind
.DELETE_ON_ERROR:

flow: gds flow-check

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/2_scan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

# A stage runs again when the content of its scripts, constraints or
# settings changes, not their dates. Each stage's stamp holds their digests
# and is rewritten only when one of them differs.
STAGE_SETTINGS = $(FLOW_DIE) $(FLOW_TNS_PERCENT) $(FLOW_BAND_ROWS) $(TAPS)
# Synthesis reads only the file list of design.json, which the stamp holds
# file by file, so a change of its bench entries leaves the flow standing
STAGE_INPUTS_synth = $(FLOW_FILES) flow/synth.tcl $(FLOW_SETUP)
STAGE_INPUTS_floorplan = flow/floorplan.tcl $(FLOW_SETUP) $(FLOW_SDC)
STAGE_INPUTS_scan = flow/scan.tcl $(FLOW_SETUP) $(FLOW_SDC)
STAGE_INPUTS_pdn = flow/pdn.tcl $(FLOW_SETUP)
STAGE_INPUTS_place = flow/place.tcl flow/stitch.tcl flow/rebuffer.tcl $(FLOW_SETUP) $(FLOW_SDC)
STAGE_INPUTS_cts = flow/cts.tcl flow/clock_tree.tcl flow/rebuffer.tcl $(FLOW_SETUP) $(FLOW_SDC)
STAGE_INPUTS_route = flow/route.tcl flow/global_route.tcl flow/rebuffer.tcl $(FLOW_SETUP) $(FLOW_SDC)
ECO_COMMON = flow/eco_common.tcl flow/extract.tcl flow/global_route.tcl flow/clock_tree.tcl $(FLOW_SETUP) $(FLOW_SDC)
STAGE_INPUTS_eco1 = flow/eco_repair.tcl $(ECO_COMMON)
STAGE_INPUTS_eco2 = flow/eco.tcl $(ECO_COMMON)
STAGE_INPUTS_eco = flow/eco_close.tcl $(ECO_COMMON)
STAGE_INPUTS_final = flow/final.tcl flow/extract.tcl $(FLOW_SETUP) $(FLOW_SDC)

.PHONY: stage-inputs
$(FLOW_BUILD)/stamps/%.sha: stage-inputs
	@mkdir -p $(@D)
	@(sha256sum $(STAGE_INPUTS_$*) && echo "$(STAGE_SETTINGS)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/stamps/synth.sha
	$(FLOW_RUN) $(YOSYS) -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/stamps/floorplan.sha
	$(FLOW_RUN) $(OPENROAD) -log $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/stamps/scan.sha
	$(FLOW_RUN) $(OPENROAD) -log $(FLOW_BUILD)/scan.log flow/scan.tcl

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_scan.odb $(FLOW_BUILD)/stamps/pdn.sha
	$(FLOW_RUN) $(OPENROAD) -log $(FLOW_BUILD)/pdn.log flow/pdn.tcl

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_pdn.odb $(FLOW_BUILD)/stamps/place.sha
	$(FLOW_RUN) $(OPENROAD) -log $(FLOW_BUILD)/place.log flow/place.tcl
	klayout -b -r flow/image.py -rd def_file=$(FLOW_BUILD)/3_place.def -rd png_file=$(FLOW_BUILD)/3_place.png
	klayout -b -r flow/congestion_map.py -rd def_file=$(FLOW_BUILD)/3_place.def -rd report=$(FLOW_BUILD)/place_congestion.rpt -rd png_file=$(FLOW_BUILD)/3_congestion.png

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/stamps/cts.sha
	$(FLOW_RUN) env FLOW_THREADS=$(FLOW_LATE_THREADS) $(OPENROAD) -log $(FLOW_BUILD)/cts.log flow/cts.tcl

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/stamps/route.sha
	$(FLOW_RUN) env FLOW_THREADS=$(FLOW_LATE_THREADS) $(OPENROAD) -log $(FLOW_BUILD)/route.log flow/route.tcl

# The ECO stage in three sessions, each reading an extraction made in a
# session of its own (flow/extract.tcl): repair and reroute; antenna
# diodes, sizing and reroute; then clock and electrical fixes, sizing,
# reroute and the last antenna rounds
$(FLOW_BUILD)/5_eco1.odb: $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/stamps/eco1.sha
	$(FLOW_RUN) env FLOW_THREADS=$(FLOW_LATE_THREADS) EXTRACT_DB=5_route.odb EXTRACT_NAME=eco_routed \
	  $(OPENROAD) -log $(FLOW_BUILD)/eco_extract.log flow/extract.tcl
	$(FLOW_RUN) env FLOW_THREADS=$(FLOW_LATE_THREADS) $(OPENROAD) -log $(FLOW_BUILD)/eco_repair.log flow/eco_repair.tcl

$(FLOW_BUILD)/5_eco2.odb: $(FLOW_BUILD)/5_eco1.odb $(FLOW_BUILD)/stamps/eco2.sha
	$(FLOW_RUN) env FLOW_THREADS=$(FLOW_LATE_THREADS) EXTRACT_DB=5_eco1.odb EXTRACT_NAME=eco1 \
	  $(OPENROAD) -log $(FLOW_BUILD)/eco1_extract.log flow/extract.tcl
	$(FLOW_RUN) env FLOW_THREADS=$(FLOW_LATE_THREADS) $(OPENROAD) -log $(FLOW_BUILD)/eco.log flow/eco.tcl

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_eco2.odb $(FLOW_BUILD)/stamps/eco.sha
	$(FLOW_RUN) env FLOW_THREADS=$(FLOW_LATE_THREADS) EXTRACT_DB=5_eco2.odb EXTRACT_NAME=eco2 \
	  $(OPENROAD) -log $(FLOW_BUILD)/eco2_extract.log flow/extract.tcl
	$(FLOW_RUN) env FLOW_THREADS=$(FLOW_LATE_THREADS) $(OPENROAD) -log $(FLOW_BUILD)/eco_close.log flow/eco_close.tcl

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/stamps/final.sha
	$(FLOW_RUN) env FLOW_THREADS=$(FLOW_LATE_THREADS) $(OPENROAD) -log $(FLOW_BUILD)/final.log flow/final.tcl
	klayout -b -r flow/image.py -rd def_file=$(FLOW_BUILD)/6_final.def -rd png_file=$(FLOW_BUILD)/6_final.png

# The GDS from the routed DEF, with the kit's cell and SRAM layouts. The
# layer table's LEF paths count from the DEF's folder, so it is written there.
# The SRAM LEFs also define the bit-cell kit's edge and tap cells, which the
# design never places and whose layouts the kit's SRAM GDS does not hold.
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_GDS_IN = $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
FLOW_LEF_IN = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/sg13g2.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(FLOW_LEF_IN) --reference-dir $(FLOW_BUILD) \
	  --map-files $(FLOW_PLATFORM)/sg13g2.map
	export GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'; \
	  $(FLOW_RUN) klayout -zz -rd design_name=tcon_od -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(FLOW_GDS_IN)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/gds.log 2>&1

# Floorplan, scan and constraint checks on the placed database, then the
# constraint checks of the shift mode
flow-check: $(FLOW_BUILD)/3_place.odb flow/check_floorplan.tcl $(FLOW_SHIFT_SDC)
	$(OPENROAD) -log $(FLOW_BUILD)/check_floorplan.log flow/check_floorplan.tcl
	FLOW_SDC=$(FLOW_SHIFT_SDC) FLOW_CHECKS=constraints $(OPENROAD) -log $(FLOW_BUILD)/check_shift.log flow/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)

# Hand-off views: GDS, abstract LEF, Liberty at each corner, netlist, SPEF and
# SDC. GDS and SPEFs stay as the flow built them: nominal RC for the typical
# corner, maximum RC for slow and minimum for fast. The models, LEF, netlist
# and mode SDCs go to VIEWS_BUILD, one openroad session for each, and each
# reads the SPEF of its own corner.
VIEWS_BUILD ?= $(FLOW_BUILD)
VIEWS_RUN = VIEWS_BUILD=$(VIEWS_BUILD) $(OPENROAD)
VIEWS_SDC_func = $(FLOW_SDC)
VIEWS_SDC_shift = $(FLOW_SHIFT_SDC)
FLOW_SPEFS = $(FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/6_final_slow.spef $(FLOW_BUILD)/6_final_fast.spef

.PHONY: views
views: $(FLOW_BUILD)/6_final.gds $(FLOW_SPEFS) \
  $(VIEWS_BUILD)/tcon_od_slow.lib $(VIEWS_BUILD)/tcon_od_fast.lib $(VIEWS_BUILD)/tcon_od.lef \
  $(VIEWS_BUILD)/tcon_od_func.sdc $(VIEWS_BUILD)/tcon_od_shift.sdc $(VIEWS_BUILD)/tcon_od.v

$(FLOW_SPEFS): $(FLOW_BUILD)/6_final.odb ;

$(VIEWS_BUILD)/tcon_od_%.lib: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final_%.spef flow/views.tcl \
  constraints/tcon_od_views.sdc $(FLOW_SDC)
	mkdir -p $(VIEWS_BUILD)
	VIEW_STEP=$* $(VIEWS_RUN) -log $(VIEWS_BUILD)/views_$*.log flow/views.tcl

$(VIEWS_BUILD)/tcon_od.lef: $(VIEWS_BUILD)/tcon_od_slow.lib ;

$(VIEWS_BUILD)/tcon_od_%.sdc: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final_slow.spef $(FLOW_BUILD)/6_final_fast.spef \
  flow/views.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC)
	mkdir -p $(VIEWS_BUILD)
	VIEW_STEP=$* VIEW_SDC=$(VIEWS_SDC_$*) $(VIEWS_RUN) -log $(VIEWS_BUILD)/views_$*.log flow/views.tcl

$(VIEWS_BUILD)/tcon_od.v: $(VIEWS_BUILD)/tcon_od_func.sdc ;
