
# Clock gating share and clock insertion: make gating-share ODB=...,
# make clock-insertion ODB=... [SPEF=... SPEF_FAST=...], and the mutant runs
# that must fail
CLOCK_SCRIPTS_DB = $(or $(ODB),$(FLOW_BUILD)/6_final.odb)
CLOCK_SCRIPTS_RUN = FLOW_THREADS=2 timeout 300 openroad -no_init -no_splash -exit -threads 2
GATING_OUT ?= build/scripts/gating
CLOCK_OUT ?= build/scripts/clock

# database, report folder
GATING_SHARE = mkdir -p $(2) && GATING_ODB=$(1) GATING_OUT=$(2) $(CLOCK_SCRIPTS_RUN) -log $(2)/gating_share.log scripts/gating_share.tcl
# database, slow SPEF, fast SPEF, report folder
CLOCK_INSERTION = mkdir -p $(4) && CLOCK_ODB=$(1) CLOCK_SPEF=$(2) CLOCK_SPEF_FAST=$(3) CLOCK_OUT=$(4) $(CLOCK_SCRIPTS_RUN) -log $(4)/clock_insertion.log scripts/clock_insertion.tcl

.PHONY: gating-share gating-share-mutant clock-insertion clock-insertion-mutant clock-insertion-spef-mutant

gating-share:
	$(call GATING_SHARE,$(CLOCK_SCRIPTS_DB),$(GATING_OUT))

# On the flow's final database the final stage's SPEFs at sign-off's RC
# corners are read unless others are given: maximum RC for the slow scene,
# minimum for the fast one. make signoff of release-1 measured the routed
# tree with placement estimates (2.77 to 3.31 ns) where its SPEF gives 2.51
# to 3.82 ns. A SPEF given without SPEF_FAST serves both scenes.
CLOCK_SPEF_SLOW = $(if $(ODB),$(SPEF),$(or $(SPEF),$(FLOW_BUILD)/6_final_slow.spef))
CLOCK_SPEF_FAST = $(if $(or $(ODB),$(SPEF)),$(SPEF_FAST),$(FLOW_BUILD)/6_final_fast.spef)
clock-insertion:
	$(call CLOCK_INSERTION,$(CLOCK_SCRIPTS_DB),$(CLOCK_SPEF_SLOW),$(CLOCK_SPEF_FAST),$(CLOCK_OUT))

# Each mutant must fail on its own bar; a crash or a pass fails the target
gating-share-mutant:
	@mkdir -p $(GATING_OUT)/mutant
	MUTATE_IN=$(CLOCK_SCRIPTS_DB) MUTATE_OUT=$(GATING_OUT)/mutant/ungated.odb $(CLOCK_SCRIPTS_RUN) scripts/mutate_ungate.tcl
	@if $(call GATING_SHARE,$(GATING_OUT)/mutant/ungated.odb,$(GATING_OUT)/mutant/ungated) > $(GATING_OUT)/mutant/ungated.log 2>&1; then echo "Ungated mutant passed the gating check"; exit 1; fi
	grep "^FAIL gated_flop_share_pct" $(GATING_OUT)/mutant/ungated.log
	MUTATE_IN=$(CLOCK_SCRIPTS_DB) MUTATE_OUT=$(GATING_OUT)/mutant/logic.odb $(CLOCK_SCRIPTS_RUN) scripts/mutate_clock_from_logic.tcl
	@if $(call GATING_SHARE,$(GATING_OUT)/mutant/logic.odb,$(GATING_OUT)/mutant/logic) > $(GATING_OUT)/mutant/logic.log 2>&1; then echo "Logic-clock mutant passed the gating check"; exit 1; fi
	grep "^FAIL clock traces to no port or gate" $(GATING_OUT)/mutant/logic.log

# The chain is measured with the placement estimate, since the SPEF has no
# parasitics for the new nets. The altered sink must be the latest one.
clock-insertion-mutant:
	@mkdir -p $(CLOCK_OUT)/mutant
	MUTATE_IN=$(CLOCK_SCRIPTS_DB) MUTATE_OUT=$(CLOCK_OUT)/mutant/chain.odb $(CLOCK_SCRIPTS_RUN) scripts/mutate_buffer_chain.tcl
	@if $(call CLOCK_INSERTION,$(CLOCK_OUT)/mutant/chain.odb,,,$(CLOCK_OUT)/mutant/chain) > $(CLOCK_OUT)/mutant/chain.log 2>&1; then echo "Buffer-chain mutant passed the insertion check"; exit 1; fi
	grep "^FAIL pix_skew_ns" $(CLOCK_OUT)/mutant/chain.log
	awk '/^pix_clk, slow corner/ {found = 1} found && /^Latest sinks/ {getline; print; exit}' $(CLOCK_OUT)/mutant/chain/clock_insertion.rpt | grep -F -f $(CLOCK_OUT)/mutant/chain.sink

# Scan shift simulation and four-state reset run: make scan-shift NETLIST=...,
# make fourstate NETLIST=..., and the mutant runs that must fail. Before the
# final netlist exists, make scan-netlist ODB=... writes one from a database
# to build/scripts/scan_netlist/tcon_od.v.
SCAN_NETLIST = $(or $(NETLIST),$(FLOW_BUILD)/6_final.v)
SCAN_OUT ?= build/scripts/scan_shift
SCAN_MUTANT_OUT ?= build/scripts/scan_shift_mutant
FOURSTATE_NETLIST = $(or $(NETLIST),$(FLOW_BUILD)/1_synth.v)
FOURSTATE_OUT ?= build/scripts/fourstate
FOURSTATE_MUTANT_OUT ?= build/scripts/fourstate_mutant

.PHONY: scan-shift scan-shift-mutant scan-netlist fourstate fourstate-mutant

scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --out $(SCAN_OUT)

scan-netlist:
	@mkdir -p build/scripts/scan_netlist
	SCAN_ODB=$(or $(ODB),$(FLOW_BUILD)/6_final.odb) SCAN_NETLIST_OUT=build/scripts/scan_netlist/tcon_od.v \
		timeout 300 openroad -no_init -no_splash -exit -threads 2 scripts/scan_shift_write_netlist.tcl

# mutation, failure line the run must print; exit status 1 is a missed bar, 2 a run that could not be made
SCAN_MUTANT = $(PYTHON) scripts/scan_shift_mutate.py $(1) $(SCAN_NETLIST) $(SCAN_MUTANT_OUT)/$(1).v && \
	{ $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_MUTANT_OUT)/$(1).v --out $(SCAN_MUTANT_OUT)/$(1) \
		> $(SCAN_MUTANT_OUT)/$(1).log 2>&1; status=$$?; \
	  [ $$status -eq 1 ] || { echo "$(1) mutant: exit status $$status, not a missed bar"; exit 1; }; } && \
	grep -E "$(2)" $(SCAN_MUTANT_OUT)/$(1).log

# One SCD cut, SCD swapped between two chains, and a clock gate's test pin tied low
scan-shift-mutant:
	@mkdir -p $(SCAN_MUTANT_OUT)
	$(call SCAN_MUTANT,cut,^FAIL chain [0-9]+ break after)
	$(call SCAN_MUTANT,swap,^FAIL chain [0-9]+ chain ends on scan_out)
	$(call SCAN_MUTANT,gate,^FAIL chain [0-9]+ [0-9]+ of [0-9]+ bits came back wrong)

fourstate:
	$(PYTHON) scripts/fourstate.py --netlist $(FOURSTATE_NETLIST) --out $(FOURSTATE_OUT)

# output whose flop loses its reset
FOURSTATE_MUTANT = $(PYTHON) scripts/fourstate_mutate.py $(1) $(FOURSTATE_NETLIST) $(FOURSTATE_MUTANT_OUT)/$(1).v && \
	{ $(PYTHON) scripts/fourstate.py --netlist $(FOURSTATE_MUTANT_OUT)/$(1).v --out $(FOURSTATE_MUTANT_OUT)/$(1) \
		> $(FOURSTATE_MUTANT_OUT)/$(1).log 2>&1; status=$$?; \
	  [ $$status -eq 1 ] || { echo "$(1) mutant: exit status $$status, not a missed bar"; exit 1; }; } && \
	grep "^FAIL $(1) unknown" $(FOURSTATE_MUTANT_OUT)/$(1).log

# A flop of each domain that holds its value while idle, so it stays unknown
fourstate-mutant:
	@mkdir -p $(FOURSTATE_MUTANT_OUT)
	$(call FOURSTATE_MUTANT,axi_awvalid)
	$(call FOURSTATE_MUTANT,stat_packet_error)

# SPEFs without the pix_clk port net must fail the annotation check; the
# SPEFs are those that make clock-insertion reads
clock-insertion-spef-mutant:
	@test -n "$(CLOCK_SPEF_SLOW)" || (echo "SPEF is required with ODB"; exit 1)
	@mkdir -p $(CLOCK_OUT)/mutant
	python3 scripts/mutate_spef_drop_net.py $(CLOCK_SPEF_SLOW) $(CLOCK_OUT)/mutant/no_clock_slow.spef pix_clk
	python3 scripts/mutate_spef_drop_net.py $(or $(CLOCK_SPEF_FAST),$(CLOCK_SPEF_SLOW)) $(CLOCK_OUT)/mutant/no_clock_fast.spef pix_clk
	@if $(call CLOCK_INSERTION,$(CLOCK_SCRIPTS_DB),$(CLOCK_OUT)/mutant/no_clock_slow.spef,$(CLOCK_OUT)/mutant/no_clock_fast.spef,$(CLOCK_OUT)/mutant/no_clock) > $(CLOCK_OUT)/mutant/no_clock.log 2>&1; then echo "SPEF mutant passed the insertion check"; exit 1; fi
	grep "^FAIL clock net driven by pix_clk has no parasitics" $(CLOCK_OUT)/mutant/no_clock.log

# Workload power ratios and SRAM enable duty: make workload-power
# [NETLIST=... SPEF=...], or ODB=... for a placed database with parasitics
# estimated from placement; and the runs that must fail. Power is taken at
# the typical corner, so the final stage's nominal SPEF is the default.
POWER_OUT ?= build/scripts/power
POWER_MUTANT_OUT ?= build/scripts/power_mutant
POWER_ARGS = $(if $(ODB),--odb $(ODB) $(if $(NETLIST),--netlist $(NETLIST)) $(if $(SPEF),--spef $(SPEF)),\
	--netlist $(or $(NETLIST),$(FLOW_BUILD)/6_final.v) --spef $(or $(SPEF),$(FLOW_BUILD)/6_final.spef))
# Netlist of the main run: given, written from the database, or the final one
POWER_NETLIST = $(or $(NETLIST),$(if $(ODB),$(POWER_OUT)/netlist.v,$(FLOW_BUILD)/6_final.v))

.PHONY: workload-power workload-power-mutant

workload-power:
	$(PYTHON) scripts/workload_power.py $(POWER_ARGS) --out $(POWER_OUT)

# name, extra arguments, failure line the run must print; exit status 1 is a
# missed bar, 2 a run that could not be made
POWER_MUTANT = { $(PYTHON) scripts/workload_power.py $(POWER_ARGS) $(2) --out $(POWER_MUTANT_OUT)/$(1) \
		> $(POWER_MUTANT_OUT)/$(1).log 2>&1; status=$$?; \
	  [ $$status -eq 1 ] || { echo "$(1) mutant: exit status $$status, not a missed bar"; exit 1; }; } && \
	grep -E "$(3)" $(POWER_MUTANT_OUT)/$(1).log

# Full load run in place of idle, on the bench already built for the main run;
# then a netlist copy with one line macro's enable tied high
workload-power-mutant:
	@mkdir -p $(POWER_MUTANT_OUT)
	$(call POWER_MUTANT,idle_full,--netlist $(POWER_NETLIST) --test idle=full_load --bench-dir $(POWER_OUT)/bench,^FAIL power_ratio_idle)
	$(PYTHON) scripts/power_hold_enable.py $(POWER_NETLIST) $(POWER_MUTANT_OUT)/held_enable.v
	$(call POWER_MUTANT,held_enable,--netlist $(POWER_MUTANT_OUT)/held_enable.v,^FAIL duty_line_max_pct)
	grep "^FAIL duty_idle_enabled_cycles" $(POWER_MUTANT_OUT)/held_enable.log

# Integrator's check of the hand-off views against the routed block: make
# integration-check [VIEWS_BUILD=...], and a damaged LEF and Liberty that
# must fail it. The block is timed at each corner with that corner's SPEF. The damaged views are timed against the block results of the
# last make integration-check.
INTEGRATION_VIEWS = $(or $(VIEWS_BUILD),$(FLOW_BUILD))
INTEGRATION_OUT ?= build/integration/check
INTEGRATION_RUN = timeout 1200 openroad -no_init -no_splash -exit -threads 1
# LEF, Liberty with @corner@ for the corner, report folder
INTEGRATION_ENV = INTEGRATION_LEF=$(1) INTEGRATION_LIB=$(2) INTEGRATION_OUT=$(3) \
	INTEGRATION_NETLIST=$(INTEGRATION_VIEWS)/tcon_od.v INTEGRATION_SPEF=$(FLOW_BUILD)/6_final_@corner@.spef \
	INTEGRATION_SDC=constraints/tcon_od_views.sdc
# step, corner, LEF, Liberty, report folder
INTEGRATION_STEP = INTEGRATION_STEP=$(1) INTEGRATION_CORNER=$(2) $(call INTEGRATION_ENV,$(3),$(4),$(5)) \
	$(INTEGRATION_RUN) -log $(5)/$(1)_$(2).log scripts/integration_check.tcl > /dev/null 2>&1
INTEGRATION_REPORT = INTEGRATION_STEP=report $(call INTEGRATION_ENV,$(1),$(2),$(3)) tclsh scripts/integration_check.tcl
INTEGRATION_LEF = $(INTEGRATION_VIEWS)/tcon_od.lef
INTEGRATION_LIB = $(INTEGRATION_VIEWS)/tcon_od_@corner@.lib

.PHONY: integration-check integration-check-mutant

# A step that stops leaves its result unfinished, which the report fails
integration-check:
	@mkdir -p $(INTEGRATION_OUT)
	for corner in slow fast; do \
	  $(call INTEGRATION_STEP,block,$$corner,$(INTEGRATION_LEF),$(INTEGRATION_LIB),$(INTEGRATION_OUT)); \
	  $(call INTEGRATION_STEP,model,$$corner,$(INTEGRATION_LEF),$(INTEGRATION_LIB),$(INTEGRATION_OUT)); \
	done; \
	$(call INTEGRATION_REPORT,$(INTEGRATION_LEF),$(INTEGRATION_LIB),$(INTEGRATION_OUT))

# A LEF without vin_data[3] and with vout_valid on Metal4, and a slow model
# whose vin_data[47] needs 0.2 ns more setup
integration-check-mutant:
	@test -f $(INTEGRATION_OUT)/block_slow.txt -a -f $(INTEGRATION_OUT)/block_fast.txt || \
	  { echo "No block results in $(INTEGRATION_OUT): run make integration-check first"; exit 1; }
	@mkdir -p $(INTEGRATION_OUT)/mutant
	cp $(INTEGRATION_OUT)/block_slow.txt $(INTEGRATION_OUT)/block_fast.txt $(INTEGRATION_OUT)/mutant/
	INTEGRATION_STEP=damage $(call INTEGRATION_ENV,$(INTEGRATION_LEF),$(INTEGRATION_LIB),$(INTEGRATION_OUT)/mutant) \
	  tclsh scripts/integration_check.tcl
	for corner in slow fast; do \
	  $(call INTEGRATION_STEP,model,$$corner,$(INTEGRATION_OUT)/mutant/tcon_od.lef,$(INTEGRATION_OUT)/mutant/tcon_od_@corner@.lib,$(INTEGRATION_OUT)/mutant); \
	done
	@if $(call INTEGRATION_REPORT,$(INTEGRATION_OUT)/mutant/tcon_od.lef,$(INTEGRATION_OUT)/mutant/tcon_od_@corner@.lib,$(INTEGRATION_OUT)/mutant) \
	  > $(INTEGRATION_OUT)/mutant/report.log 2>&1; then echo "Damaged views passed the integration check"; exit 1; fi
	grep -F "FAIL port vin_data[3] missing from the abstract LEF" $(INTEGRATION_OUT)/mutant/report.log
	grep -F "FAIL port vout_valid on the east side on Metal4, not east on Metal3" $(INTEGRATION_OUT)/mutant/report.log
	grep -E "^FAIL slow setup at input at vin_data\[47\] .*difference \+0\.2" $(INTEGRATION_OUT)/mutant/report.log
