# Jarrah-CORR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit
PYTHON := python3
PYTHON_EXE ?= /opt/eda/bin/python3

KIT := build/kit
SLICE := build/corr_slice
TOP := build/jarrah_corr

# RTL file lists come from the design descriptions
design_files = $(or $(shell test -f designs/$(1).json && \
  $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json), \
  $(wildcard rtl/*.sv))
SLICE_RTL ?= $(call design_files,corr_slice)
TOP_RTL ?= $(call design_files,jarrah_corr)

# Checksum stamps
# A stage waits on the checksum of its inputs, which is rewritten only when
# their content changes, so a touched but unchanged file rebuilds nothing.
define checksum
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Stage runner: $(call run,LOG,TOOL COMMAND)
define run
	@mkdir -p $(@D)/logs
	@echo "== $(notdir $(@D)) $(1) from $$(date +%T)"
	@start=$$(date +%s); $(2) > $(@D)/logs/$(1).log 2>&1 || { tail -20 $(@D)/logs/$(1).log; exit 1; }; \
	  echo "-- $(notdir $(@D)) $(1) took $$(( $$(date +%s) - start )) s"
endef

# Technology set-up
.PHONY: kit
kit: $(KIT)/kit.tcl

$(KIT)/kit.sum: flow/kit.tcl FORCE
	$(checksum)

$(KIT)/kit.tcl: $(KIT)/kit.sum
	tclsh flow/kit.tcl $(KIT)

# Synthesis
.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top
synth-slice: $(SLICE)/1_synth.v
synth-top: $(TOP)/1_synth.v

$(SLICE)/synth.sum: flow/synth.tcl flow/clock_gate_map.v $(SLICE_RTL) $(KIT)/kit.tcl FORCE
	$(checksum)

$(SLICE)/1_synth.v: $(SLICE)/synth.sum
	$(call run,synth,env DESIGN=corr_slice OUT=$(SLICE) CLOCK_PERIOD_PS=909 \
	  RTL_FILES="$(SLICE_RTL)" $(YOSYS) -c flow/synth.tcl)
	@cat $(SLICE)/reports/synth_cells.txt

# The top sees each slice as a black box with its RTL ports
$(TOP)/synth.sum: flow/synth.tcl flow/clock_gate_map.v $(TOP_RTL) $(KIT)/kit.tcl FORCE
	$(checksum)

$(TOP)/1_synth.v: $(TOP)/synth.sum
	$(call run,synth,env DESIGN=jarrah_corr OUT=$(TOP) CLOCK_PERIOD_PS=909 BLACKBOXES=corr_slice \
	  RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/synth.tcl)
	@cat $(TOP)/reports/synth_cells.txt

# Slice floorplan, power grid and placement
.PHONY: floorplan pdn place
floorplan: $(SLICE)/2_floorplan.odb
pdn: $(SLICE)/3_pdn.odb
place: $(SLICE)/4_place.odb

$(SLICE)/2_floorplan.sum: flow/floorplan_slice.tcl flow/pins_slice.tcl flow/scan_swap.tcl $(SLICE)/1_synth.v FORCE
	$(checksum)

$(SLICE)/2_floorplan.odb: $(SLICE)/2_floorplan.sum
	$(call run,2_floorplan,env OUT=$(SLICE) $(OPENROAD) flow/floorplan_slice.tcl)

$(SLICE)/3_pdn.sum: flow/pdn_slice.tcl $(SLICE)/2_floorplan.odb FORCE
	$(checksum)

$(SLICE)/3_pdn.odb: $(SLICE)/3_pdn.sum
	$(call run,3_pdn,env OUT=$(SLICE) $(OPENROAD) flow/pdn_slice.tcl)

$(SLICE)/4_place.sum: flow/place.tcl flow/common.tcl flow/scan_stitch.tcl constraints/corr_slice.func.sdc $(SLICE)/3_pdn.odb FORCE
	$(checksum)

$(SLICE)/4_place.odb: $(SLICE)/4_place.sum
	$(call run,4_place,env OUT=$(SLICE) SDC=constraints/corr_slice.func.sdc TOP_LAYER=M6 PLACE_DENSITY=0.50 \
	  SCAN_CHAINS="{core_clk 0 2}" SCAN_EDGE=south $(OPENROAD) flow/place.tcl)
	@cat $(SLICE)/reports/place_summary.txt

# Slice clock tree and global route
.PHONY: cts groute
cts: $(SLICE)/5_cts.odb
groute: $(SLICE)/5_1_grt.odb

$(SLICE)/5_cts.sum: flow/cts.tcl flow/common.tcl flow/scan_restitch.tcl flow/clock_plan_slice.tcl constraints/corr_slice.func.sdc $(SLICE)/4_place.odb FORCE
	$(checksum)

$(SLICE)/5_cts.odb: $(SLICE)/5_cts.sum
	$(call run,5_cts,env OUT=$(SLICE) SDC=constraints/corr_slice.func.sdc TOP_LAYER=M6 CLOCK_PLAN=flow/clock_plan_slice.tcl $(OPENROAD) flow/cts.tcl)
	@cat $(SLICE)/reports/cts_summary.txt

$(SLICE)/5_1_grt.sum: flow/global_route.tcl flow/common.tcl constraints/corr_slice.func.sdc $(SLICE)/5_cts.odb FORCE
	$(checksum)

$(SLICE)/5_1_grt.odb: $(SLICE)/5_1_grt.sum
	$(call run,5_1_grt,env OUT=$(SLICE) SDC=constraints/corr_slice.func.sdc TOP_LAYER=M6 \
	  GRT_ADJUST="M2 0.5 M3 0.3 M4-M6 0.15" $(OPENROAD) flow/global_route.tcl)
	@cat $(SLICE)/reports/grt_summary.txt

# Slice detailed route, fill and GDS
.PHONY: route eco final gds
route: $(SLICE)/5_2_route.odb
eco: $(SLICE)/5_3_eco.odb
final: $(SLICE)/6_final.odb
gds: $(SLICE)/6_final.gds

$(SLICE)/5_2_route.sum: flow/detail_route.tcl $(SLICE)/5_1_grt.odb FORCE
	$(checksum)

$(SLICE)/5_2_route.odb: $(SLICE)/5_2_route.sum
	$(call run,5_2_route,env OUT=$(SLICE) TOP_LAYER=M6 $(OPENROAD) flow/detail_route.tcl)
	@cat $(SLICE)/reports/5_route_summary.txt

# Timing ECO on the routed slice: threshold swaps only, no wire moves
$(SLICE)/5_3_eco.sum: flow/eco.tcl flow/common.tcl constraints/corr_slice.func.sdc $(SLICE)/5_2_route.odb FORCE
	$(checksum)

$(SLICE)/5_3_eco.odb: $(SLICE)/5_3_eco.sum
	$(call run,5_3_eco,env OUT=$(SLICE) SDC=constraints/corr_slice.func.sdc $(OPENROAD) flow/eco.tcl)
	@cat $(SLICE)/reports/eco_after.txt

$(SLICE)/6_final.sum: flow/final.tcl flow/common.tcl constraints/corr_slice.func.sdc $(SLICE)/5_3_eco.odb FORCE
	$(checksum)

$(SLICE)/6_final.odb: $(SLICE)/6_final.sum
	$(call run,6_final,env OUT=$(SLICE) SDC=constraints/corr_slice.func.sdc $(OPENROAD) flow/final.tcl)
	@cat $(SLICE)/reports/final_summary.txt

$(SLICE)/6_final.def $(SLICE)/6_final.v: $(SLICE)/6_final.odb
	@test -f $@

# GDS
# The layer file names the LEFs relative to the DEF's folder, so each level
# gets its own. The SRAM has an abstract only and stays an empty cell.
KIT_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LEFS = $(KIT)/lef/asap7_tech.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x64.lef

%/klayout.lyt: $(KIT)/kit.tcl
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ \
	  --lef-files $(KIT_LEFS) $(LYT_EXTRA_LEFS) --reference-dir $(@D)

$(TOP)/klayout.lyt: LYT_EXTRA_LEFS = $(VIEWS)/corr_slice.lef

%/6_final.gds: %/6_final.def %/klayout.lyt
	@mkdir -p $(@D)/logs
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(notdir $*) -rd in_def=$< \
	  -rd in_files="$(KIT_GDS) $(GDS_EXTRA)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$*/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/6_gds.log 2>&1 || { tail -20 $(@D)/logs/6_gds.log; exit 1; }

$(TOP)/6_final.gds: GDS_EXTRA = $(SLICE)/6_final.gds
$(TOP)/6_final.gds: $(SLICE)/6_final.gds

# Slice views for the top: abstract LEF and a timing model a corner
# The early views come from the globally routed slice, so that the top is
# built while the slice is routed in detail. The final views come from the
# routed slice with its SPEF, for the top's final reports and sign-off.
.PHONY: views views-early
VIEWS_EARLY := $(SLICE)/views_early
VIEWS := $(SLICE)/views
views-early: $(foreach role,slow typical fast,$(VIEWS_EARLY)/corr_slice_$(role).lib)
views: $(foreach role,slow typical fast,$(VIEWS)/corr_slice_$(role).lib)

$(SLICE)/6_final.spef: $(SLICE)/6_final.odb
	@test -f $@

# $(call view_rules,FOLDER,SOURCE,MORE_INPUTS,ENV)
define view_rules
$(1)/views.sum: flow/abstract.tcl constraints/corr_slice.func.sdc $(2) $(3) FORCE
	$$(checksum)

$(1)/corr_slice_slow.lib: $(1)/views.sum
	$$(call run,views_slow,env OUT=$(1) SOURCE=$(2) $(4) CORNER=SS $$(OPENROAD) flow/abstract.tcl)

$(1)/corr_slice_typical.lib: $(1)/views.sum
	$$(call run,views_typical,env OUT=$(1) SOURCE=$(2) $(4) CORNER=TT $$(OPENROAD) flow/abstract.tcl)

$(1)/corr_slice_fast.lib: $(1)/views.sum
	$$(call run,views_fast,env OUT=$(1) SOURCE=$(2) $(4) CORNER=FF $$(OPENROAD) flow/abstract.tcl)

$(1)/corr_slice.lef $(1)/corr_slice_slow.clock: $(1)/corr_slice_slow.lib
	@test -f $$@

$(1)/corr_slice_fast.clock: $(1)/corr_slice_fast.lib
	@test -f $$@
endef
$(eval $(call view_rules,$(VIEWS_EARLY),$(SLICE)/5_1_grt.odb,,))
$(eval $(call view_rules,$(VIEWS),$(SLICE)/6_final.odb,$(SLICE)/6_final.spef,SPEF=$(SLICE)/6_final.spef))

# Top floorplan, power grid and placement
# Mean of M4 to M7 in the kit's RC table, per um (kilohms and femtofarads:
# 1.60E-02 and 1.71E-01), times 1.5. On R30's extraction, the two-pin nets of
# the top had 1.37 times the capacitance of this mean over their half-perimeter
# at 100 um and more, and 1.60 times at 20 to 100 um (median; 1.9 and 2.2 at
# the 90th percentile), so the repairs on the placement estimate left the long
# nets unbuffered and their drivers small (runs/r15_top_r31.rst).
TOP_WIRE_RC := -resistance 2.40E-02 -capacitance 2.57E-01

# Global route capacity reductions of the top, whose cells stand sparse beside
# the slices (R19 trials), with M8 closed to signals
TOP_GRT_ADJUST := M2 0.2 M3 0.15 M4-M6 0.15 M7 0 M8 1.0

# Slew limit of the top's flow at every pin, the kit's own 320 ps. The slice's
# model gives its pins none, and without it a net to four slices ended in
# 2,300 ps of slew on the trial global routes (R22 trials).
TOP_MAX_SLEW := 320

# Hold margin of the top's repair on the placement estimate. Hold at the
# registers came out 73 ps worse on R30's extracted parasitics than on that
# estimate after the clock tree, mostly where the slices' early clock met the
# strip's registers, and the margin was 70 ps until R57. The central channel
# gives the strip a clock branch of its own, and there 70 ps put delay cells
# on 7,285 scan inputs (15,488 in all) and two of them ahead of the trunk's
# fan-out to the east slices. With 20 ps the global route stage inserted
# 3,723 and hold on the routes came out at -21.6 ps (R58). No hold repair runs
# after the global route: the ECO stage only swaps cells to SLVT on setup paths
# and back where that breaks hold, so any hold miss on the routes stays.
TOP_HOLD_MARGIN := 20

# Ports whose first registers get TOP_HOLD_PORT_MARGIN (ps) more hold margin in
# the global route stage's repair (flow/global_route.tcl). Their registers hang
# on late leaves of the central channel's tree, and their paths from the pins
# missed hold by 54 ps at FF on the routes of R61 and R62, where the repair on
# the estimate had left them 20 ps. 80 ps covers that and keeps 20 ps.
TOP_HOLD_PORTS := lookup_req_valid lookup_req_data*
TOP_HOLD_PORT_MARGIN := 80

# Setup slack on the estimate that a hold buffer of the top must leave. R31's
# global routes missed setup by 110 to 161 ps on paths that hold buffers had
# lengthened by 130 to 345 ps (flow/global_route.tcl); 100 ps is about the
# estimate's shortfall on the long paths of R31 (WNS -64 ps on the estimate
# after placement, -330 ps on the global routes).
TOP_HOLD_SETUP_MARGIN := 100

# The top's detailed route runs in two router sessions. The first stops
# after its pass number TOP_ROUTE_PASSES, counted from 0: on R63's global
# route its fifth pass, the router's clean-up pass over the markers' guides,
# stopped with the router's exception vector<bool>::_M_fill_insert in two
# runs, after 18,191, 3,294, 2,494 and 100 markers in the first four. The
# second session (flow/route_repair.tcl) follows the ECO stage's cell swaps
# and the routed sizing (flow/route_size.tcl), reads the routed nets, and runs
# its passes from the first until no marker is left.
TOP_ROUTE_PASSES := 3

# Setup margin (ps) of the routed sizing (flow/route_size.tcl), on the flow's
# extraction, which gave R64's worst setup slack to the picosecond of
# sign-off's (-49.9 ps)
TOP_ECO_SETUP_MARGIN := 10

# Pins whose nets the second router session draws anew from their guides
# (patterns, the instance name a glob). There the other nets' wires left no
# access point when the session computed them (DRT-1231): the scan enables of
# the result collection's transfer registers, transfer_result[523] when the
# session started and transfer_result[267] at 80% of its first pass.
TOP_ACCESS_PINS := u_result_collect.transfer_result*_reg/SE

# Threads of the top's detailed route, and of its second router session
TOP_ROUTE_THREADS ?= 14
TOP_REROUTE_THREADS ?= 14

.PHONY: floorplan-top pdn-top place-top
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.odb

$(TOP)/2_floorplan.sum: flow/floorplan_top.tcl flow/scan_swap.tcl $(TOP)/1_synth.v $(VIEWS_EARLY)/corr_slice.lef FORCE
	$(checksum)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sum
	$(call run,2_floorplan,env OUT=$(TOP) VIEWS=$(VIEWS_EARLY) $(OPENROAD) flow/floorplan_top.tcl)

$(TOP)/3_pdn.sum: flow/pdn_top.tcl $(TOP)/2_floorplan.odb FORCE
	$(checksum)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.sum
	$(call run,3_pdn,env OUT=$(TOP) $(OPENROAD) flow/pdn_top.tcl)

$(TOP)/4_place.sum: flow/place.tcl flow/common.tcl flow/scan_stitch.tcl flow/relay_buffers.tcl constraints/jarrah_corr.func.sdc $(TOP)/3_pdn.odb \
  $(VIEWS_EARLY)/corr_slice_slow.lib FORCE
	$(checksum)

# The top places at a density of 0.40. At 0.60 the result path's collection
# and output registers packed into the strip next to the result pins, where a
# trial route with the relay buffers overflowed 10,691 times; at 0.40 it
# overflowed 2,524 times (runs/r13_top_channel.rst).
$(TOP)/4_place.odb: $(TOP)/4_place.sum
	$(call run,4_place,env OUT=$(TOP) SDC=constraints/jarrah_corr.func.sdc TOP_LAYER=M7 PLACE_DENSITY=0.40 SNAP_TO_ROWS=1 ALIGN_BLOCK_BUFFERS=1 RELAY_BLOCK_OUTPUTS=1 RELAY_REGISTERS='build_done_relay*' SIGNAL_WIRE_RC="$(TOP_WIRE_RC)" MAX_SLEW=$(TOP_MAX_SLEW) \
	  EXTRA_LIBS=$(VIEWS_EARLY)/corr_slice_slow.lib SCAN_CHAINS="{core_clk 16 3} {cfg_clk 19 1}" SCAN_EDGE=west ROUTABILITY=0 \
	  SCAN_LAST="lookup_res_* u_result_collect.res_valid_q*" SCAN_BLOCK_ENDS=core_clk \
	  $(OPENROAD) flow/place.tcl)
	@cat $(TOP)/reports/place_summary.txt

# Top clock tree, routing, fill and GDS
.PHONY: cts-top groute-top route-top eco-top size-top reroute-top final-top gds-top
cts-top: $(TOP)/5_cts.odb
groute-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_3_eco.odb
size-top: $(TOP)/5_4_size.odb
reroute-top: $(TOP)/5_5_reroute.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds

TOP_VIEWS := $(VIEWS_EARLY)/corr_slice_slow.lib $(VIEWS_EARLY)/corr_slice_fast.lib $(VIEWS_EARLY)/corr_slice_slow.clock
TOP_ENV := OUT=$(TOP) SDC=constraints/jarrah_corr.func.sdc TOP_LAYER=M7 SNAP_TO_ROWS=1 ALIGN_BLOCK_BUFFERS=1 SIGNAL_WIRE_RC="$(TOP_WIRE_RC)" MAX_SLEW=$(TOP_MAX_SLEW) \
  EXTRA_LIBS_SS=$(VIEWS_EARLY)/corr_slice_slow.lib EXTRA_LIBS_FF=$(VIEWS_EARLY)/corr_slice_fast.lib

$(TOP)/5_cts.sum: flow/cts.tcl flow/common.tcl flow/scan_restitch.tcl flow/clock_plan_top.tcl constraints/jarrah_corr.func.sdc $(TOP)/4_place.odb \
  $(TOP_VIEWS) FORCE
	$(checksum)

# The slices' registers are set 60 ps after the top's in the clock plan
# (flow/clock_plan_top.tcl): in R33 they ended about 80 ps before the top's on
# the global routes. There, at SS, 91 paths into the slices' inputs missed
# setup (to -220 ps, and one at -580 ps) and 226 more had less than 60 ps of slack, against 16
# paths from the slices' outputs that missed (to -100 ps) and 28 more under
# 60 ps.
TOP_SLICE_CLOCK_OFFSET := 60

# The result output registers stay on the balanced tree. Sign-off counts the
# lookup_res budget from the registers' mean arrival, against which an early
# branch needs about 450 ps of hold delay on every output (run R12).
$(TOP)/5_cts.odb: $(TOP)/5_cts.sum
	$(call run,5_cts,env $(TOP_ENV) CLOCK_PLAN=flow/clock_plan_top.tcl SLICE_CLOCK_OFFSET=$(TOP_SLICE_CLOCK_OFFSET) HOLD_SETUP_MARGIN=$(TOP_HOLD_SETUP_MARGIN) \
	  SCAN_LAST="lookup_res_* u_result_collect.res_valid_q*" \
	  SLICE_LATENCY=$(VIEWS_EARLY)/corr_slice_slow.clock $(OPENROAD) flow/cts.tcl)
	@cat $(TOP)/reports/cts_summary.txt

$(TOP)/5_1_grt.sum: flow/global_route.tcl flow/common.tcl constraints/jarrah_corr.func.sdc $(TOP)/5_cts.odb FORCE
	$(checksum)

# The top repairs slew and capacitance on its global routes' parasitics, and
# setup and hold on the placement estimate with the margins above. On the
# estimate a 212 um net across the south row came out at one 385 ps stage on
# the routes (R47), and repair_design on the routes took setup from -291.6 to
# -80.1 ps (R50). It had to run on the estimate while the global route
# overflowed by thousands of gcells, since each repeater then re-routed its
# nets through the overflow repair (R20); the central channel leaves about
# ten. The hold repair on the routes still made no progress in 40 minutes
# from 2,031 endpoints, as in R31, because each hold buffer re-routes its nets
# (R52). A last setup repair on the routes, after the hold repair, resized 12
# cells and took setup from -32.1 to +0.4 ps (R59).
# Setup margin of the last repair on the global routes (flow/global_route.tcl)
TOP_SETUP_MARGIN := 30
# Lateness of each clock group on the routed top, in ps at SS: its registers'
# mean arrival on the flow's extraction after the ECO stage, less the clock
# plan's placement estimate and the pad, for the global route stage's clock
# pads (the slices' from their pins plus the routed view's latency, and
# cfg_clk's from the clock-tree script). On R60, which had no pads and the
# grid's full-width stacks, the channel came 68 ps late and the strip 65 ps
# early, and R61's channel came 44 ps late. R62, padded by R61's figures, put
# the groups' means within 10 ps (strip 656.7, notch 666.7, gates 664.0 and
# channel 658.4 ps), the slices 72 ps after the top's mean where the plan sets
# 60, and cfg_clk 10 ps after core_clk. Each figure below is R61's moved by
# that remainder.
TOP_CLOCK_LATENESS := strip -87 notch -18 gated 11 channel 41 slices -23 cfg 9
$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.sum
	$(call run,5_1_grt,env $(TOP_ENV) GRT_TOP_LAYER=M8 GRT_ADJUST="$(TOP_GRT_ADJUST)" REPAIR_ESTIMATE=global_routing TIMING_ESTIMATE=placement SETUP_ON_ROUTES=$(TOP_SETUP_MARGIN) CLOCK_LATENESS="$(TOP_CLOCK_LATENESS)" HOLD_MARGIN=$(TOP_HOLD_MARGIN) HOLD_PORTS="$(TOP_HOLD_PORTS)" HOLD_PORT_MARGIN=$(TOP_HOLD_PORT_MARGIN) HOLD_SETUP_MARGIN=$(TOP_HOLD_SETUP_MARGIN) CLOCK_NDR=0 KEEP_BUFFERS=1 \
	  GRT_ARGS="-resistance_aware -critical_nets_percentage 10" $(OPENROAD) flow/global_route.tcl)
	@cat $(TOP)/reports/grt_summary.txt

$(TOP)/5_2_route.sum: flow/detail_route.tcl $(TOP)/5_1_grt.odb FORCE
	$(checksum)

# Under make signoff the top's detailed route runs beside the slice's, with
# TOP_ROUTE_THREADS set so that the two fill the cores together: the slice's
# route kept 3.9 of its 8 threads busy on average over its 2 h 54 min (R54),
# and waiting for it put the top's 76 minutes after it. The top's clock nets are routed without
# the tree's non-default rule: with the rule on 322 clock nets
# (CLOCK_NDR_ROUTE=1, flow/detail_route.tcl), R60's first pass took 64
# minutes and 13.4 CPU hours against R59's 33 minutes and 5.3, with twice
# R59's spacing markers on M6 and M7, and its second pass ran three times
# slower than R59's, so the route was stopped (runs/r28_top_pins.rst).
$(TOP)/5_2_route.odb: $(TOP)/5_2_route.sum
	$(call run,5_2_route,env $(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) END_ITER=$(TOP_ROUTE_PASSES) $(OPENROAD) flow/detail_route.tcl)
	@cat $(TOP)/reports/5_route_summary.txt

$(TOP)/5_3_eco.sum: flow/eco.tcl flow/common.tcl constraints/jarrah_corr.func.sdc $(TOP)/5_2_route.odb \
  $(VIEWS)/corr_slice_slow.lib $(VIEWS)/corr_slice_fast.lib FORCE
	$(checksum)

$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.sum
	$(call run,5_3_eco,env $(TOP_ENV) EXTRA_LIBS_SS=$(VIEWS)/corr_slice_slow.lib \
	  EXTRA_LIBS_FF=$(VIEWS)/corr_slice_fast.lib $(OPENROAD) flow/eco.tcl)
	@cat $(TOP)/reports/eco_after.txt

$(TOP)/5_4_size.sum: flow/route_size.tcl flow/common.tcl constraints/jarrah_corr.func.sdc $(TOP)/5_3_eco.odb \
  $(VIEWS)/corr_slice_slow.lib $(VIEWS)/corr_slice_fast.lib FORCE
	$(checksum)

$(TOP)/5_4_size.odb: $(TOP)/5_4_size.sum
	$(call run,5_4_size,env $(TOP_ENV) EXTRA_LIBS_SS=$(VIEWS)/corr_slice_slow.lib \
	  EXTRA_LIBS_FF=$(VIEWS)/corr_slice_fast.lib SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) $(OPENROAD) flow/route_size.tcl)
	@cat $(TOP)/reports/size_after.txt | head -4

$(TOP)/5_5_reroute.sum: flow/route_repair.tcl $(TOP)/5_4_size.odb FORCE
	$(checksum)

$(TOP)/5_5_reroute.odb: $(TOP)/5_5_reroute.sum
	$(call run,5_5_reroute,env $(TOP_ENV) THREADS=$(TOP_REROUTE_THREADS) ACCESS_PINS='$(TOP_ACCESS_PINS)' \
	  $(OPENROAD) flow/route_repair.tcl)
	@cat $(TOP)/reports/5_reroute_summary.txt

$(TOP)/6_final.sum: flow/final.tcl flow/common.tcl constraints/jarrah_corr.func.sdc $(TOP)/5_5_reroute.odb \
  $(VIEWS)/corr_slice_slow.lib $(VIEWS)/corr_slice_fast.lib FORCE
	$(checksum)

$(TOP)/6_final.odb: $(TOP)/6_final.sum
	$(call run,6_final,env $(TOP_ENV) EXTRA_LIBS_SS=$(VIEWS)/corr_slice_slow.lib \
	  EXTRA_LIBS_FF=$(VIEWS)/corr_slice_fast.lib SOURCE=5_5_reroute.odb $(OPENROAD) flow/final.tcl)
	@cat $(TOP)/reports/final_summary.txt

$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb
	@test -f $@

# Floorplan and scan targets of the placed levels
.PHONY: check-floorplan check-floorplan-top
check-floorplan: $(SLICE)/4_place.odb
	ODB=$(SLICE)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/4_place.odb
	ODB=$(TOP)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Layout pictures of the placed levels
.PHONY: images images-final
images: $(SLICE)/4_place.png $(TOP)/4_place.png
images-final: $(SLICE)/6_final.png $(TOP)/6_final.png

# At 800 pixels across the top's 540 um no cell is drawn
IMAGE_WIDTH := 800
$(TOP)/4_place.png $(TOP)/6_final.png: IMAGE_WIDTH := 2000

%/4_place.png: %/4_place.odb flow/image.tcl
	ODB=$< IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/image.tcl > $(@D)/logs/image.log 2>&1

# Congestion pictures of the top's global route, on all layers and on M7
.PHONY: congestion-images
congestion-images: $(TOP)/5_1_grt_congestion.png $(TOP)/5_1_grt_congestion_M7.png
$(TOP)/5_1_grt_congestion.png: $(TOP)/5_1_grt.odb flow/congestion_image.tcl
	ODB=$< IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/congestion_image.tcl > $(@D)/logs/congestion_image.log 2>&1
$(TOP)/5_1_grt_congestion_M7.png: $(TOP)/5_1_grt.odb flow/congestion_image.tcl
	ODB=$< IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) LAYER=M7 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/congestion_image.tcl > $(@D)/logs/congestion_image_M7.log 2>&1

%/6_final.png: %/6_final.odb flow/image.tcl
	ODB=$< IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/image.tcl > $(@D)/logs/image.log 2>&1

# Project checks
.PHONY: ci signoff flat-timing model four-state scan-flush-slice scan-flush-top slvt clock-tree
ci:
	scripts/ci.sh

# Both levels to GDS, the sign-off command on each and the project's checks
signoff:
	scripts/signoff.sh

# The slice's sign-off run, which make signoff starts once the slice's GDS is
# written, beside the top's last stages. It must end before the top's run,
# whose levels check reads it. At three jobs it took 42 minutes (R54), most
# of them in mutants and DRC. Its verdict is read from build/signoff/corr_slice.log.
.PHONY: signoff-slice
signoff-slice: $(SLICE)/6_final.gds
	scripts/signoff_level.sh corr_slice 6

flat-timing:
	scripts/flat_timing.sh build/signoff/jarrah_corr build/signoff/corr_slice

model:
	$(MAKE) -C model/murphi

four-state:
	scripts/four_state.sh

scan-flush-slice: $(SLICE)/4_place.odb
	scripts/scan_flush.sh corr_slice

scan-flush-top: $(SLICE)/4_place.odb $(TOP)/4_place.odb
	scripts/scan_flush.sh jarrah_corr

slvt: $(SLICE)/4_place.odb $(TOP)/4_place.odb
	ODB=$(SLICE)/4_place.odb $(OPENROAD) scripts/check_slvt.tcl
	ODB=$(TOP)/4_place.odb $(OPENROAD) scripts/check_slvt.tcl

clock-tree:
	scripts/clock_tree.sh corr_slice
	scripts/clock_tree.sh jarrah_corr

.PHONY: clean
clean:
	rm -rf $(SLICE) $(TOP)

include flow/handoff.mk
