SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/cells.mk

TOP = tsu
NUM_LANES ?= 2
TOP_PARAMETERS = $(if $(NUM_LANES),NUM_LANES=$(NUM_LANES))
SEED ?= 1
TEST ?= workload

# configuration: the block (tsu) or Stolzite-TSU-B (tsu_b), each built in a folder of its own
CONFIG ?= tsu
ifeq ($(CONFIG),tsu)
BUILD = build
DESIGN_FILE = design.json
OUTLINE_FILE = flow/outline.mk
PICTURE = doc/layout.png
PIN_ORDER_DOC = doc/pin_order.rst
else ifeq ($(CONFIG),tsu_b)
BUILD = build/tsu_b
DESIGN_FILE = design_b.json
# the derivative keeps the frozen outline and the documents, so its sizing and pictures stay in its build
OUTLINE_FILE = $(BUILD)/outline.mk
PICTURE = doc/layout_b.png
PIN_ORDER_DOC = $(BUILD)/pin_order.rst
else
$(error CONFIG is tsu or tsu_b, not $(CONFIG))
endif
SIGNOFF_CONFIG = signoff/$(CONFIG).toml

# the flow's settings and the floorplan check read these
export TSU_BUILD = $(abspath $(BUILD))
export TSU_CONFIG = $(CONFIG)

# sources, as the design file lists them
design = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN_FILE)")); print(" ".join($(1)))')
RTL_FILES := $(call design,d["files"])
BENCH_FILES := $(call design,d["bench"]["files"])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH_RUNS := $(call design,a[1:] for a in d["bench"]["plusargs"])

KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,$(KIT_MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)

FUNC_SDC = constraints/tsu_func.sdc
SDC_FILES = $(FUNC_SDC) constraints/tsu_shift.sdc constraints/tsu_common.sdc

# make's own runs inside a recipe go through SUBMAKE: make runs a recipe line that names MAKE itself even in
# a dry run (make -n), and the sign-off recipe's line also starts the sign-off command, which empties its folder
SUBMAKE = $(MAKE) --no-print-directory
# the sign-off command, by a name that the dry-run check can set to a marker
SIGNOFF_COMMAND = signoff

# a stamp holds the hash of a stage's inputs and is rewritten only when they change,
# so a stage reruns when its inputs' content changes, not their dates
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef
.PHONY: FORCE
FORCE:

# model and cases
.PHONY: cases model
cases:
	python3 model/gen_cases.py

model:
	python3 model/tsu_model.py --self-test
	python3 model/replay_model.py --self-test

# rtl bench in the simulator, one run a plusarg (TEST=name for one)
BENCH_DIR = $(BUILD)/bench
.PHONY: bench bench-one
bench: $(BENCH_DIR)/files.f
	for run in $(BENCH_RUNS); do \
	  echo "== $$run"; \
	  $(call simulate,$(BENCH_DIR)/files.f,$(BENCH_TOP),$(SEED),+$$run) > $(BENCH_DIR)/$${run//=/_}.log 2>&1 || { tail -20 $(BENCH_DIR)/$${run//=/_}.log; exit 1; }; \
	  tail -1 $(BENCH_DIR)/$${run//=/_}.log | grep -q '^BENCH PASS' || { tail -20 $(BENCH_DIR)/$${run//=/_}.log; exit 1; }; \
	done

bench-one: $(BENCH_DIR)/files.f
	$(call simulate,$(BENCH_DIR)/files.f,$(BENCH_TOP),$(SEED),+test=$(TEST))

$(BENCH_DIR)/files.f: $(DESIGN_FILE)
	@mkdir -p $(dir $@)
	printf '%s\n' $(RTL_FILES) $(BENCH_FILES) > $@

# figures that the interface and specification state, measured on the RTL (outside CI): the record latency,
# the survivors that the front end takes while m_rec_tready is held low, at several beat rates, and the
# first configuration landing after hresetn rises later than rst_n, over 25 hclk phases
DOC_FIGURES_DIR = $(BUILD)/doc-figures
DOC_FIGURES_GAPS = 0 1 2 3 5 9 30
.PHONY: doc-figures
doc-figures:
	rm -rf $(DOC_FIGURES_DIR) && mkdir -p $(DOC_FIGURES_DIR)
	printf '%s\n' $(RTL_FILES) $(filter-out %/tsu_tb.sv,$(BENCH_FILES)) scripts/doc_figures_tb.sv > $(DOC_FIGURES_DIR)/files.f
	for gap in $(DOC_FIGURES_GAPS); do \
	  $(call simulate,$(DOC_FIGURES_DIR)/files.f,doc_figures_tb,1,+test=latency +gap=$$gap) > $(DOC_FIGURES_DIR)/latency_$$gap.log 2>&1; \
	done
	for offset in $$(seq 0 100 2400); do \
	  $(call simulate,$(DOC_FIGURES_DIR)/files.f,doc_figures_tb,1,+test=hresetn_after_rst_n +hclk_offset=$$offset) \
	    > $(DOC_FIGURES_DIR)/hresetn_$$offset.log 2>&1; \
	done
	! grep -h FIGURE_FAIL $(DOC_FIGURES_DIR)/*.log
	cat $(DOC_FIGURES_DIR)/latency_*.log | grep -h '^FIGURE' | sort -u > $(DOC_FIGURES_DIR)/figures.txt
	for name in landing_after_hresetn_edge tready_after_hresetn_edge; do \
	  grep -h "^FIGURE $$name" $(DOC_FIGURES_DIR)/hresetn_*.log | awk -v n=$$name \
	    '{e[NR]=$$4; p[NR]=$$6} END {lo=hi=e[1]; plo=phi=p[1]; for (i in e) {if (e[i]<lo) lo=e[i]; if (e[i]>hi) hi=e[i]; \
	      if (p[i]<plo) plo=p[i]; if (p[i]>phi) phi=p[i]} if (NR != 25) {print "FIGURE_FAIL", n, NR, "phases"; exit 1} \
	      printf "FIGURE %s clk_edges %d to %d, %d to %d ps over %d hclk phases\n", n, lo, hi, plo, phi, NR}' \
	    >> $(DOC_FIGURES_DIR)/figures.txt; \
	done
	cat $(DOC_FIGURES_DIR)/figures.txt
	[ $$(grep -c '^FIGURE beats_taken' $(DOC_FIGURES_DIR)/figures.txt) = $(words $(DOC_FIGURES_GAPS)) ]

# synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/tsu.v
SYNTH_STAGES = $(SYNTH_DIR)/stages
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/cells.mk,$(NUM_LANES) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_STAGES)
	$(call synthesize,$(TOP),$@.tmp,$(SYNTH_STAGES),$(TOP_PARAMETERS),$(RTL_FILES),$(FUNC_SDC),$(SYNTH_DONT_USE)) 2>&1 | tee $(SYNTH_DIR)/synth.log
	mv $@.tmp $@

# cell counts by unit, at two and three lanes, in a run of their own
UNITS_DIR = $(BUILD)/synth-units
.PHONY: synth-units
synth-units:
	for lanes in 2 3; do \
	  mkdir -p $(UNITS_DIR)/lanes$$lanes; \
	  SYNTH_BY_UNIT=1 $(call synthesize,$(TOP),$(UNITS_DIR)/lanes$$lanes/tsu.v,$(UNITS_DIR)/lanes$$lanes/stages,NUM_LANES=$$lanes,$(RTL_FILES),$(FUNC_SDC),$(SYNTH_DONT_USE)) \
	    > $(UNITS_DIR)/lanes$$lanes/synth.log 2>&1; \
	done

# outline from the synthesized cells after the scan swap; for the block this rewrites flow/outline.mk
.PHONY: outline
outline: $(SYNTH_NETLIST)
	LEFS='$(KIT_LEFS)' NETLIST=$(SYNTH_NETLIST) OUTLINE=$(OUTLINE_FILE) \
	  $(PNR_RUN) flow/scripts/outline.tcl 2>&1 | tee $(SYNTH_DIR)/outline.log

# layout on OpenROAD-flow-scripts; each stage reruns only when its inputs change
FLOW_DIR = $(BUILD)/flow
RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/base
STAMPS = $(FLOW_DIR)/stamps
ORFS = $(SUBMAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(ORFS_TOOLS)
FLOW_SETTINGS = flow/config.mk flow/cells.mk flow/outline.mk flow/scripts/layers.tcl flow/scripts/export.tcl \
  tools/tools.mk tools/pnr_hooks.tcl $(SDC_FILES)
FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,plan.tcl io_pins.tcl macros.tcl pdn.tcl scan_swap.tcl)
PLACE_SCRIPTS = $(addprefix flow/scripts/,pre_place.tcl scan_stitch.tcl control_nets.tcl control_trees.tcl post_place.tcl)
ROUTE_SCRIPTS = flow/scripts/pre_route.tcl

.PHONY: floorplan place cts route eco final
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

# the memories' views under names of their own for the fast corner
MACRO_LIB_COPIES = $(foreach memory,$(KIT_MEMORIES),$(BUILD)/libs/$(memory)_fast.lib)
$(BUILD)/libs/%_fast.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed '1s/^library *( *$*) *{/library ($*_fast) {/' $< > $@
	head -1 $@ | grep -q '^library ($*_fast) {'

$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) $(MACRO_LIB_COPIES) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOW_SETTINGS) $(FLOORPLAN_SCRIPTS) $(MACRO_LIB_COPIES))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha
	rm -rf $(RESULTS) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(ORFS) do-yosys do-1_synth do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$(FLOW_DIR)/export/floorplan.def $(PNR_RUN) flow/scripts/export.tcl
	touch $@

$(STAMPS)/place.sha: $(STAMPS)/floorplan.done FORCE
	$(call stamp,$(STAMPS)/floorplan.sha $(RESULTS)/2_floorplan.odb $(FLOW_SETTINGS) $(PLACE_SCRIPTS))

$(STAMPS)/place.done: $(STAMPS)/place.sha
	$(ORFS) do-place
	ODB=$(RESULTS)/3_place.odb DEF=$(FLOW_DIR)/export/placed.def NETLIST=$(FLOW_DIR)/export/placed.v \
	  $(PNR_RUN) flow/scripts/export.tcl
	cp $(RESULTS)/3_scan_chains.txt $(FLOW_DIR)/export/scan_chains.txt
	touch $@

cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done

$(STAMPS)/cts.sha: $(STAMPS)/place.done FORCE
	$(call stamp,$(STAMPS)/place.sha $(RESULTS)/3_place.odb $(FLOW_SETTINGS) flow/scripts/post_cts.tcl \
	  flow/scripts/port_buffers.tcl flow/scripts/clock_skew.tcl)

$(STAMPS)/cts.done: $(STAMPS)/cts.sha
	$(ORFS) clean_cts clean_route clean_finish
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.sha: $(STAMPS)/cts.done FORCE
	$(call stamp,$(STAMPS)/cts.sha $(RESULTS)/4_cts.odb $(FLOW_SETTINGS) $(ROUTE_SCRIPTS))

# the router's database with fill goes to the eco stage, which writes 5_route.odb
$(STAMPS)/route.done: $(STAMPS)/route.sha
	$(ORFS) clean_route clean_finish
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc
	touch $@

# repairs on the routed database with extracted wires: slew and load with no port held constant, clock
# skew, then setup and hold at both corners; changed nets are routed again, and the limits are reported
# at each corner, each in its own session
ECO_SCRIPTS = $(addprefix flow/scripts/,eco_route.tcl control_nets.tcl electrical.tcl clock_skew.tcl)
# the derivative's hold repair sees input paths as the hand-off views do, without the inputs' driving cell,
# since a scan input path measured 8 ps less there than in this stage (run P19); the block's eco stage of
# release 1.1 keeps the driver on both sides (run P22)
ECO_INPUT_HOLD = $(if $(filter tsu_b,$(CONFIG)), INPUT_HOLD=views)
# and its hold repair pads no end that meets the margin, 10 ps as before routing (flow/config.mk); with that,
# it keeps 6 ps of hold on input paths beyond the margin, so that no input group reads less than the 15.1 ps
# of release 1.3
ECO_HOLD_MARGIN = $(if $(filter tsu_b,$(CONFIG)),10,5)
ECO_HOLD_REPAIR = $(if $(filter tsu_b,$(CONFIG)), HOLD_REPAIR_MISSED_ONLY=1 INPUT_HOLD_KEPT_PS=6)
ECO_SETTINGS = SKEW_TARGET_PS=27 SLEW_MARGIN=10 CAP_MARGIN=10 SETUP_MARGIN=0 HOLD_MARGIN=$(ECO_HOLD_MARGIN)$(ECO_INPUT_HOLD)$(ECO_HOLD_REPAIR)
ECO_LOG = $(FLOW_DIR)/logs/asap7/$(TOP)/base/5_4_eco.log
ECO_FAST_LIBS = $(filter-out $(foreach memory,$(KIT_MEMORIES),$(KIT_LIB_DIR)/$(memory).lib),$(FAST_LIBS)) \
  $(MACRO_LIB_COPIES)
ECO_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
  $(cell)_ASAP7_75t_$(vt)))
ROUTED_SPEF = $(RESULTS)/5_route.spef
ECO_DRC_REPORT = $(FLOW_DIR)/reports/asap7/$(TOP)/base/5_4_eco_drc.rpt

$(STAMPS)/eco.sha: $(STAMPS)/route.done $(MACRO_LIB_COPIES) FORCE
	$(call stamp,$(STAMPS)/route.sha $(RESULTS)/5_3_fillcell.odb $(FLOW_SETTINGS) $(ECO_SCRIPTS),$(ECO_SETTINGS))

$(STAMPS)/eco.done: $(STAMPS)/eco.sha
	rm -f $(RESULTS)/5_route.odb $(ROUTED_SPEF)
	@mkdir -p $(dir $(ECO_LOG)) $(dir $(ECO_DRC_REPORT))
	$(ECO_SETTINGS) SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(ECO_FAST_LIBS)' ODB=$(RESULTS)/5_3_fillcell.odb \
	  ODB_OUT=$(RESULTS)/5_route.odb SDC=$(FUNC_SDC) LAYER_RC=flow/scripts/layers.tcl RCX_RULES=$(RCX_RULES) \
	  SPEF=$(ROUTED_SPEF) DRC_REPORT=$(ECO_DRC_REPORT) DONT_USE_CELLS='$(FLOW_DONT_USE)' FILL_CELLS='$(ECO_FILL_CELLS)' \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) flow/scripts/eco_route.tcl > $(ECO_LOG) 2>&1 || { tail -20 $(ECO_LOG); exit 1; }
	grep '^eco' $(ECO_LOG)
	@for corner in SS TT FF; do \
	  libs='$(SLOW_LIBS)'; [ $$corner = TT ] && libs='$(TYPICAL_LIBS)'; [ $$corner = FF ] && libs='$(FAST_LIBS)'; \
	  CORNER_NAME=$$corner LIBS="$$libs" ODB=$(RESULTS)/5_route.odb SDC=$(FUNC_SDC) \
	    LAYER_RC=flow/scripts/layers.tcl SPEF=$(ROUTED_SPEF) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(PNR_RUN) flow/scripts/electrical.tcl > $(ECO_LOG).$$corner 2>&1 || { tail -20 $(ECO_LOG).$$corner; exit 1; }; \
	  grep -A30 '^electrical' $(ECO_LOG).$$corner | tee -a $(ECO_LOG); \
	done
	ODB=$(RESULTS)/5_route.odb NETLIST=$(FLOW_DIR)/export/routed.v $(PNR_RUN) flow/scripts/export.tcl
	touch $@

$(STAMPS)/final.sha: $(STAMPS)/eco.done FORCE
	$(call stamp,$(STAMPS)/eco.sha $(RESULTS)/5_route.odb $(FLOW_SETTINGS))

$(STAMPS)/final.done: $(STAMPS)/final.sha
	$(ORFS) clean_finish
	$(ORFS) do-finish do-gds
	ODB=$(RESULTS)/6_final.odb DEF=$(FLOW_DIR)/export/final.def NETLIST=$(FLOW_DIR)/export/final.v \
	  $(PNR_RUN) flow/scripts/export.tcl
	cp $(RESULTS)/6_final.gds $(FLOW_DIR)/export/final.gds
	touch $@

# hand-off views of the final layout: LEF, netlist, GDS, the SDC of each mode, Liberty and SPEF at each corner,
# and the pin order; one mode and corner a session, the functional ones first, since they extract the wires
VIEWS_DIR = $(FLOW_DIR)/export/views
REPORTS_DIR = $(FLOW_DIR)/export/reports
VIEWS_WORK = $(BUILD)/views_work
VIEW_MODES = func shift
VIEW_SETTINGS = ODB=$(RESULTS)/6_final.odb LAYER_RC=flow/scripts/layers.tcl RCX_RULES=$(RCX_RULES) \
  PORT_BUDGETS=constraints/tsu_common.sdc VIEWS_DIR=$(VIEWS_DIR) WORK_DIR=$(VIEWS_WORK) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
# static drop at the typical corner, from the instance power of the last sign-off's workload where that
# is newer than the layout
TYPICAL_LIBS = $(call corner_libs,TT)
TYPICAL_VOLTS = 0.70
POWER_TABLE ?= $(BUILD)/signoff-full/power/instances.tsv
PINS_FILE = $(FLOW_DIR)/export/pins.tsv
.PHONY: views pin-order pin-order-fails
views: $(STAMPS)/final.done $(PINS_FILE)
	rm -rf $(VIEWS_DIR) $(REPORTS_DIR) $(VIEWS_WORK)
	mkdir -p $(REPORTS_DIR)
	for mode in $(VIEW_MODES); do \
	  for corner in slow fast; do \
	    libs='$(SLOW_LIBS)'; [ $$corner = fast ] && libs='$(FAST_LIBS)'; \
	    MODE=$$mode CORNER_NAME=$$corner LIBS="$$libs" SDC=constraints/tsu_$$mode.sdc $(VIEW_SETTINGS) \
	      $(PNR_RUN) flow/scripts/views.tcl > $(BUILD)/views_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(BUILD)/views_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cp $(FLOW_DIR)/export/final.gds $(VIEWS_DIR)/tsu.gds
	@if grep -n '^\s*assign\b' $(VIEWS_DIR)/tsu.v; then echo "views: the netlist joins ports by assign"; exit 1; fi
	LEFS='$(KIT_LEFS)' LIBS='$(SLOW_LIBS)' NETLIST=$(VIEWS_DIR)/tsu.v SPEF=$(VIEWS_DIR)/tsu_slow.spef \
	  $(PNR_RUN) flow/scripts/views_read.tcl > $(BUILD)/views_read.log 2>&1 || { tail -20 $(BUILD)/views_read.log; exit 1; }
	grep '^views_read' $(BUILD)/views_read.log
	{ echo "timing of $(RESULTS)/6_final.odb on wires extracted by $(notdir $(RCX_RULES)), in ps"; echo; \
	  printf '%-5s %-6s %-5s %7s  %s\n' mode corner check ps where; \
	  for mode in $(VIEW_MODES); do for corner in slow fast; do grep -E '^\S+ +\S+ +\S+ +[-+]?[0-9]' $(VIEWS_WORK)/timing_$${mode}_$$corner.txt; done; done; \
	  echo; echo "port groups: worst slack of each group's ports against the group's budget outside the block"; \
	  printf '%-5s %-6s %-5s %-3s %6s  %-24s  %-24s  %s\n' mode corner clock dir budget "setup (port)" "hold (port)" ports; \
	  for mode in $(VIEW_MODES); do for corner in slow fast; do grep -vE '^\S+ +\S+ +\S+ +[-+]?[0-9]' $(VIEWS_WORK)/timing_$${mode}_$$corner.txt; done; done; \
	} > $(REPORTS_DIR)/timing.txt
	$(SUBMAKE) ir-report
	python3 scripts/pin_order.py --pins $(PINS_FILE) --out $(VIEWS_DIR)/tsu_pin_order.rst
	cat $(REPORTS_DIR)/timing.txt
	ls -l $(VIEWS_DIR) $(REPORTS_DIR)

# the static drop alone, on the views' parasitics; make signoff runs it again once the sign-off command has
# written the workload's instance power
.PHONY: ir-report
ir-report:
	table=; [ $(POWER_TABLE) -nt $(RESULTS)/6_final.odb ] && table=$(POWER_TABLE); \
	LIBS='$(TYPICAL_LIBS)' POWER_TABLE="$$table" MACRO_POWER=signoff/$(CONFIG).limits.toml SUPPLY_VOLTS=$(TYPICAL_VOLTS) SDC=$(FUNC_SDC) \
	  SPEF=$(VIEWS_DIR)/tsu_slow.spef REPORT=$(REPORTS_DIR)/ir.txt $(VIEW_SETTINGS) \
	  $(PNR_RUN) flow/scripts/ir_report.tcl > $(BUILD)/views_ir.log 2>&1 || { tail -20 $(BUILD)/views_ir.log; exit 1; }
	cat $(REPORTS_DIR)/ir.txt

# hold-repair cells by the endpoints that they protect and the stage that added them, and those endpoints'
# hold with and without them, one corner a session (run P23); the tables go to hold-breakdown/tables.rst
HOLD_BREAKDOWN = $(BUILD)/hold-breakdown
HOLD_TIMING = SDC=$(FUNC_SDC) LAYER_RC=flow/scripts/layers.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  ODB=$(RESULTS)/5_route.odb LOGIC_SAMPLE=300
.PHONY: hold-breakdown power-breakdown
hold-breakdown: routed-timing
	rm -rf $(HOLD_BREAKDOWN)
	mkdir -p $(HOLD_BREAKDOWN)
	for stage in cts:4_1_cts grt:5_1_grt eco:5_route; do \
	  name=names_$${stage%%:*}; \
	  ODB=$(RESULTS)/$${stage#*:}.odb OUT=$(HOLD_BREAKDOWN)/$$name.tsv NAMES_ONLY=1 \
	    $(PNR_RUN) flow/scripts/hold_breakdown.tcl > $(HOLD_BREAKDOWN)/$$name.log 2>&1 \
	    || { tail -5 $(HOLD_BREAKDOWN)/$$name.log; exit 1; }; \
	done
	for run in ext_fast ext_slow est_fast est_fast_none est_slow_none; do \
	  corner=$${run#*_}; corner=$${corner%_none}; \
	  libs='$(SLOW_LIBS)'; [ $$corner = fast ] && libs='$(FAST_LIBS)'; \
	  spef=; [ $${run%%_*} = ext ] && spef=$(BUILD)/routed_$$corner.spef; \
	  remove=0; [ $${run%_none} != $$run ] && remove=1; \
	  $(HOLD_TIMING) LIBS="$$libs" CORNER_NAME=$$corner SPEF="$$spef" REMOVE_HOLD=$$remove OUT=$(HOLD_BREAKDOWN)/$$run.tsv \
	    $(PNR_RUN) flow/scripts/hold_breakdown.tcl > $(HOLD_BREAKDOWN)/$$run.log 2>&1 \
	    || { tail -5 $(HOLD_BREAKDOWN)/$$run.log; exit 1; }; \
	  grep '^hold_breakdown' $(HOLD_BREAKDOWN)/$$run.log; \
	done
	python3 scripts/hold_table.py $(HOLD_BREAKDOWN) > $(HOLD_BREAKDOWN)/tables.rst
	cat $(HOLD_BREAKDOWN)/tables.rst

# the workload power of a sign-off run by group, kind and threshold voltage
POWER_RUN ?= $(BUILD)/signoff-full
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN)

$(PINS_FILE): $(STAMPS)/final.done flow/scripts/pins.tcl
	ODB=$(RESULTS)/6_final.odb PINS=$@ $(PNR_RUN) flow/scripts/pins.tcl > $(BUILD)/pins.log 2>&1

# the pin order document from the final layout
pin-order: $(PINS_FILE)
	python3 scripts/pin_order.py --pins $(PINS_FILE) --out $(PIN_ORDER_DOC)

# the order check on a copy of the pins with the last vertex pin and the first record pin swapped, and
# one south pin moved to M4
pin-order-fails: $(PINS_FILE)
	rm -rf $(BUILD)/pin_order_wrong && mkdir -p $(BUILD)/pin_order_wrong
	awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "s_vtx_tlast") a = $$4 FS $$6; if ($$1 == "m_rec_tdata[0]") b = $$4 FS $$6; next } \
	  $$1 == "s_vtx_tlast" { split(b, x, FS); $$4 = x[1]; $$6 = x[2] } \
	  $$1 == "m_rec_tdata[0]" { split(a, x, FS); $$4 = x[1]; $$6 = x[2] } \
	  $$1 == "hresp" { $$3 = "M4" } { print }' $(PINS_FILE) $(PINS_FILE) > $(BUILD)/pin_order_wrong/pins.tsv
	! python3 scripts/pin_order.py --pins $(BUILD)/pin_order_wrong/pins.tsv --out $(BUILD)/pin_order_wrong/pin_order.rst \
	  > $(BUILD)/pin_order_wrong/pin_order.log 2>&1
	cat $(BUILD)/pin_order_wrong/pin_order.log
	grep -q '^FAIL north: .* pin 259 from the west is m_rec_tdata\[0\], not s_vtx_tlast' $(BUILD)/pin_order_wrong/pin_order.log
	grep -q '^FAIL layers: 1 pins off M5' $(BUILD)/pin_order_wrong/pin_order.log
	grep -q '^pin_order: FAIL' $(BUILD)/pin_order_wrong/pin_order.log
	test ! -e $(BUILD)/pin_order_wrong/pin_order.rst

# the hand-off package: the views and reports of the last make views, the documents that the chip team
# works from, the open items, and checksums with the version and commit. The derivative's package carries its
# views in tsu_b beside the block's package of the same release, which it checks against the checksum that
# the block's release recorded: the package that make handoff built on 174a47a from S13's views.
RELEASE = 1.5
HANDOFF_DIR = $(BUILD)/handoff/tsu-$(RELEASE)
HANDOFF_CONTENT = $(HANDOFF_DIR)$(if $(filter tsu_b,$(CONFIG)),/tsu_b)
HANDOFF_DOCS = doc/integration.rst doc/interface.rst doc/specification.rst signoff/pending
BASE_PACKAGE ?= build/handoff/tsu-$(RELEASE).tar.gz
BASE_PACKAGE_SHA256 = 747c327d9a02e7e5774135cf6431a1496f612d9014baa68c1cf3c28219bc1ba7
.PHONY: handoff
handoff:
	@[ $(VIEWS_DIR)/tsu.gds -nt $(STAMPS)/final.done ] && [ -s $(REPORTS_DIR)/timing.txt ] && [ -s $(REPORTS_DIR)/ir.txt ] \
	  || { echo "handoff: no views of the final layout; run make views"; exit 1; }
	@grep -q "from the workload's instance power" $(REPORTS_DIR)/ir.txt \
	  || { echo "handoff: the IR report does not rest on the workload's power; run make signoff"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_DIR).tar.gz
	mkdir -p $(HANDOFF_CONTENT)/views $(HANDOFF_CONTENT)/reports $(HANDOFF_CONTENT)/doc
	cp $(VIEWS_DIR)/* $(HANDOFF_CONTENT)/views/
	cp $(REPORTS_DIR)/* $(HANDOFF_CONTENT)/reports/
	cp $(HANDOFF_DOCS) $(HANDOFF_CONTENT)/doc/
	if [ $(CONFIG) = tsu_b ]; then \
	  [ -n '$(BASE_PACKAGE_SHA256)' ] || { echo "handoff: no checksum of the block's $(RELEASE) package is recorded"; exit 1; }; \
	  echo '$(BASE_PACKAGE_SHA256)  $(BASE_PACKAGE)' | sha256sum -c \
	    || { echo "handoff: $(BASE_PACKAGE) is not the block's package of release $(RELEASE)"; exit 1; }; \
	  cp $(BASE_PACKAGE) $(HANDOFF_DIR)/tsu-$(RELEASE).tar.gz; \
	fi
	commit=$$(git rev-parse HEAD); git diff --quiet HEAD || commit="$$commit, with uncommitted changes"; \
	  if [ $(CONFIG) = tsu_b ]; then \
	    echo "Stolzite-TSU $(RELEASE), commit $$commit: Stolzite-TSU-B in tsu_b, beside the block's package of the same release"; \
	  else \
	    echo "Stolzite-TSU $(RELEASE), commit $$commit"; \
	  fi > $(HANDOFF_DIR)/RELEASE
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	tar -C $(dir $(HANDOFF_DIR)) -czf $(HANDOFF_DIR).tar.gz $(notdir $(HANDOFF_DIR))
	cat $(HANDOFF_DIR)/RELEASE $(HANDOFF_DIR)/SHA256SUMS
	ls -l $(HANDOFF_DIR).tar.gz

# pictures
.PHONY: picture
picture: $(PICTURE)
$(PICTURE): $(STAMPS)/final.done flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS='$(KIT_LEFS)' DEF=$(FLOW_DIR)/export/final.def IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/scripts/picture.tcl

# equivalence of the routed netlist with the rtl
EQUIV_DIR = $(BUILD)/equivalence
.PHONY: equivalence
equivalence: $(STAMPS)/eco.done
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call equivalence_reference,$(TOP),$(EQUIV_DIR)/in/ref.v,$(RTL_FILES),$(TOP_PARAMETERS))
	ODB=$(RESULTS)/5_route.odb NETLIST=$(EQUIV_DIR)/in/net.v DROP_PORTS=scan_out \
	  $(PNR_RUN) flow/scripts/export.tcl
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	$(call equivalence_job,$(EQUIV_DIR)/job.yaml,$(TOP),in/ref.v,in/net.v,in/stages)
	$(call equivalence,$$(realpath $(EQUIV_DIR)),job.yaml)

# slack of each bank's scatter loop and write-address select at the slow corner
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(KIT_LIB_DIR)/asap7sc7p5t_$(group))) \
  $(foreach memory,$(KIT_MEMORIES),$(KIT_LIB_DIR)/$(memory).lib)
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
.PHONY: loop-timing
loop-timing: $(STAMPS)/place.done
	LIBS='$(SLOW_LIBS)' ODB=$(RESULTS)/3_place.odb SDC=$(FUNC_SDC) LAYER_RC=flow/scripts/layers.tcl \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_RUN) flow/scripts/loop_timing.tcl | tee $(BUILD)/loop_timing.log

# the same on the routed database with the extracted wires of the slow corner
.PHONY: loop-timing-routed
loop-timing-routed: routed-timing
	LIBS='$(SLOW_LIBS)' ODB=$(RESULTS)/5_route.odb SDC=$(FUNC_SDC) LAYER_RC=flow/scripts/layers.tcl \
	  SPEF=$(BUILD)/routed_slow.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_RUN) flow/scripts/loop_timing.tcl \
	  | tee $(BUILD)/loop_timing_routed.log

# supplies and macros of the placed design, and the same gate on a spoiled copy
.PHONY: placed-gate placed-gate-fails
placed-gate: $(STAMPS)/place.done
	ODB=$(RESULTS)/3_place.odb $(PNR_RUN) flow/scripts/placed_gate.tcl

placed-gate-fails: $(STAMPS)/place.done
	! SPOIL=1 ODB=$(RESULTS)/3_place.odb $(PNR_RUN) flow/scripts/placed_gate.tcl > $(BUILD)/placed_gate_spoiled.log 2>&1
	grep -q '^illegal macro: .* overlaps' $(BUILD)/placed_gate_spoiled.log
	grep -q '^supply pins off their net: [1-9]' $(BUILD)/placed_gate_spoiled.log

# skew, insertion delay and port register arrival after the clock tree, and the same report on a spoiled copy
CLOCK_TARGETS = SKEW_MAX_PS=30 LATENCY_MAX_PS=350 PORT_SPREAD_PS=30
.PHONY: clock-report clock-report-fails
clock-report: $(STAMPS)/cts.done
	$(CLOCK_TARGETS) LIBS='$(SLOW_LIBS)' ODB=$(RESULTS)/4_cts.odb SDC=$(FUNC_SDC) LAYER_RC=flow/scripts/layers.tcl \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_RUN) flow/scripts/clock_report.tcl | tee $(BUILD)/clock_report.log

clock-report-fails: $(STAMPS)/cts.done
	! SPOIL=1 $(CLOCK_TARGETS) LIBS='$(SLOW_LIBS)' ODB=$(RESULTS)/4_cts.odb SDC=$(FUNC_SDC) \
	  LAYER_RC=flow/scripts/layers.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_RUN) flow/scripts/clock_report.tcl \
	  > $(BUILD)/clock_report_spoiled.log 2>&1
	grep -q '^FAIL clk: skew' $(BUILD)/clock_report_spoiled.log
	grep -q '^clock_report: FAIL' $(BUILD)/clock_report_spoiled.log

# the same report on the routed database with the extracted wires of the slow corner
.PHONY: clock-report-routed clock-report-routed-fails
clock-report-routed: routed-timing
	$(CLOCK_TARGETS) LIBS='$(SLOW_LIBS)' ODB=$(RESULTS)/5_route.odb SDC=$(FUNC_SDC) LAYER_RC=flow/scripts/layers.tcl \
	  SPEF=$(BUILD)/routed_slow.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_RUN) flow/scripts/clock_report.tcl \
	  | tee $(BUILD)/clock_report_routed.log

clock-report-routed-fails: routed-timing
	! SPOIL=1 $(CLOCK_TARGETS) LIBS='$(SLOW_LIBS)' ODB=$(RESULTS)/5_route.odb SDC=$(FUNC_SDC) \
	  LAYER_RC=flow/scripts/layers.tcl SPEF=$(BUILD)/routed_slow.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) flow/scripts/clock_report.tcl > $(BUILD)/clock_report_routed_spoiled.log 2>&1
	grep -q '^FAIL clk: skew' $(BUILD)/clock_report_routed_spoiled.log
	grep -q '^clock_report: FAIL' $(BUILD)/clock_report_routed_spoiled.log

# setup and hold of the routed design at each corner, one corner a session, and the gate on router
# violations and negative slack that signoff/pending does not list
RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
.PHONY: routed-timing routed-gate routed-gate-fails
routed-timing: $(STAMPS)/eco.done
	for corner in slow fast; do \
	  libs='$(SLOW_LIBS)'; [ $$corner = fast ] && libs='$(FAST_LIBS)'; \
	  CORNER_NAME=$$corner LIBS="$$libs" ODB=$(RESULTS)/5_route.odb SDC=$(FUNC_SDC) LAYER_RC=flow/scripts/layers.tcl \
	    RCX_RULES=$(RCX_RULES) SPEF=$(BUILD)/routed_$$corner.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(PNR_RUN) flow/scripts/routed_timing.tcl \
	    > $(BUILD)/routed_timing_$$corner.log 2>&1 || exit 1; \
	  grep -A10 '^timing' $(BUILD)/routed_timing_$$corner.log; \
	done

routed-gate: routed-timing
	PENDING=signoff/pending DRC_REPORT=$(ECO_DRC_REPORT) \
	  TIMING_LOGS='$(BUILD)/routed_timing_slow.log $(BUILD)/routed_timing_fast.log' python3 scripts/routed_gate.py

# the gate on a made-up router report and timing log with misses, against an empty list of open items
routed-gate-fails:
	@mkdir -p $(BUILD)/routed_wrong
	printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1, 1) - (2, 2) on Layer M2\n' \
	  > $(BUILD)/routed_wrong/drc.rpt
	printf 'timing %s %s: worst %s ps, total %s ps, %s endpoints\n' slow setup -12.5 -30.0 3 slow hold 4.0 0.0 0 \
	  fast setup 10.0 0.0 0 fast hold -2.0 -2.0 1 > $(BUILD)/routed_wrong/timing.log
	! PENDING=/dev/null DRC_REPORT=$(BUILD)/routed_wrong/drc.rpt TIMING_LOGS=$(BUILD)/routed_wrong/timing.log \
	  python3 scripts/routed_gate.py > $(BUILD)/routed_wrong/gate.log 2>&1
	cat $(BUILD)/routed_wrong/gate.log
	grep -q '^FAIL 1 router DRC violations' $(BUILD)/routed_wrong/gate.log
	grep -q '^FAIL setup misses at the slow corner' $(BUILD)/routed_wrong/gate.log
	grep -q '^FAIL hold misses at the fast corner' $(BUILD)/routed_wrong/gate.log

# scan shift through all 17 chains of the placed netlist, and the same on a copy with one scan input moved
SCAN_DIR = $(BUILD)/scan-shift
SCAN_CHAIN_FILE = $(FLOW_DIR)/export/scan_chains.txt
.PHONY: scan-shift scan-shift-fails check-floorplan-scan-fails
scan-shift: $(STAMPS)/place.done
	python3 tests/scan/shift_inputs.py --netlist $(FLOW_DIR)/export/placed.v --chains $(SCAN_CHAIN_FILE) \
	  --out $(SCAN_DIR)/placed
	$(call simulate_netlist,$(SCAN_DIR)/placed/files.f,scan_tb,$(SEED),$$(cat $(SCAN_DIR)/placed/plusargs)) \
	  > $(SCAN_DIR)/placed/shift.log 2>&1 || { tail -20 $(SCAN_DIR)/placed/shift.log; exit 1; }
	tail -2 $(SCAN_DIR)/placed/shift.log
	tail -1 $(SCAN_DIR)/placed/shift.log | grep -q '^SCAN PASS'

# a chain with one scan input moved must fail on that chain alone
scan-shift-fails: $(STAMPS)/place.done
	mkdir -p $(SCAN_DIR)/spoiled
	python3 tests/scan/spoil.py netlist $(FLOW_DIR)/export/placed.v $(SCAN_DIR)/spoiled/placed.v --chains $(SCAN_CHAIN_FILE)
	python3 tests/scan/shift_inputs.py --netlist $(SCAN_DIR)/spoiled/placed.v --chains $(SCAN_CHAIN_FILE) \
	  --out $(SCAN_DIR)/spoiled
	! $(call simulate_netlist,$(SCAN_DIR)/spoiled/files.f,scan_tb,$(SEED),$$(cat $(SCAN_DIR)/spoiled/plusargs)) \
	  > $(SCAN_DIR)/spoiled/shift.log 2>&1
	tail -4 $(SCAN_DIR)/spoiled/shift.log
	grep -q '^scan_tb: chain 5 bit' $(SCAN_DIR)/spoiled/shift.log
	! grep -q '^scan_tb: chain \([0-46-9]\|1[0-6]\) bit' $(SCAN_DIR)/spoiled/shift.log
	tail -1 $(SCAN_DIR)/spoiled/shift.log | grep -q '^SCAN FAIL'

# the chain checks of the floorplan check on a spoiled copy of the placed DEF
check-floorplan-scan-fails: $(STAMPS)/place.done
	mkdir -p $(BUILD)/check_floorplan_scan
	python3 tests/scan/spoil.py def $(FLOW_DIR)/export/placed.def $(BUILD)/check_floorplan_scan/placed.def \
	  --chains $(SCAN_CHAIN_FILE)
	! FLOORPLAN_DEF=$(FLOW_DIR)/export/floorplan.def PLACED_DEF=$(BUILD)/check_floorplan_scan/placed.def \
	  python3 scripts/check_floorplan.py > $(BUILD)/check_floorplan_scan.log 2>&1
	cat $(BUILD)/check_floorplan_scan.log
	grep -q '^FAIL scan: chain 15 is clocked by \[.clk., .hclk.\]' $(BUILD)/check_floorplan_scan.log
	grep -q '^FAIL scan: chain 16 starts on .*, a synchronizer.s first stage' $(BUILD)/check_floorplan_scan.log
	grep -q '^FAIL scan: clk chains of [0-9]* to [0-9]* flops' $(BUILD)/check_floorplan_scan.log
	grep -q '^FAIL scan: 1 of [0-9]* scan flops on no chain' $(BUILD)/check_floorplan_scan.log
	grep -q '^check_floorplan: FAIL' $(BUILD)/check_floorplan_scan.log

# the SLVT share of the check on a copy of the placed DEF with every cell made SLVT
.PHONY: check-floorplan-slvt-fails
check-floorplan-slvt-fails: $(STAMPS)/place.done
	mkdir -p $(BUILD)/check_floorplan_slvt
	sed -E 's/^( *- [^ ]+ [A-Za-z0-9_]+_ASAP7_75t_)(L|R) /\1SL /' $(FLOW_DIR)/export/placed.def \
	  > $(BUILD)/check_floorplan_slvt/placed.def
	! FLOORPLAN_DEF=$(FLOW_DIR)/export/floorplan.def PLACED_DEF=$(BUILD)/check_floorplan_slvt/placed.def \
	  python3 scripts/check_floorplan.py > $(BUILD)/check_floorplan_slvt.log 2>&1
	grep '^FAIL slvt' $(BUILD)/check_floorplan_slvt.log
	grep -q '^check_floorplan: FAIL' $(BUILD)/check_floorplan_slvt.log

# four-state reset of the routed netlist from an unknown start, and the same check on bad inputs
RESET_X_DIR = $(BUILD)/reset_x
RESET_X_NETLIST = $(FLOW_DIR)/export/routed.v
.PHONY: reset-x reset-x-fails
reset-x: $(STAMPS)/eco.done
	python3 tests/reset_x/run.py --seed $(SEED) --netlist $(RESET_X_NETLIST) --out $(RESET_X_DIR) -- \
	  $(call simulate_netlist,{files},{top},$(SEED))

reset-x-fails: $(STAMPS)/eco.done
	python3 tests/reset_x/run.py --fails --seed $(SEED) --netlist $(RESET_X_NETLIST) --out $(RESET_X_DIR)-fails -- \
	  $(call simulate_netlist,{files},{top},$(SEED))

# floorplan and scan targets of the placed design
.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(STAMPS)/place.done
	FLOORPLAN_DEF=$(FLOW_DIR)/export/floorplan.def PLACED_DEF=$(FLOW_DIR)/export/placed.def \
	  python3 scripts/check_floorplan.py

# the deliberately wrong layout must fail on its misses, not on a crash
check-floorplan-fails:
	@mkdir -p $(BUILD)
	! FLOORPLAN_DEF=tests/cases/floorplan_wrong/tsu.def PLACED_DEF=tests/cases/floorplan_wrong/tsu.def \
	  python3 scripts/check_floorplan.py > $(BUILD)/check_floorplan_wrong.log 2>&1
	cat $(BUILD)/check_floorplan_wrong.log
	grep -q '^FAIL macros: u_fifo_turned is in FS' $(BUILD)/check_floorplan_wrong.log
	grep -q '^FAIL pins: the north edge' $(BUILD)/check_floorplan_wrong.log
	grep -q '^FAIL keep-outs' $(BUILD)/check_floorplan_wrong.log
	grep -q '^check_floorplan: FAIL' $(BUILD)/check_floorplan_wrong.log

# the whole sign-off: the layout to GDS and its views, the sign-off command in both modes, and the
# project's own checks of what the command does not measure
# (SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv)
SIGNOFF_CORES ?= 3
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: final views
	status=0; \
	$(SIGNOFF_COMMAND) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff-full > $(BUILD)/signoff_full.log 2>&1 || status=1; \
	tail -40 $(BUILD)/signoff_full.log; \
	$(SUBMAKE) -j 1 -k ir-report clock-report clock-report-routed loop-timing-routed scan-shift reset-x \
	  routed-gate check-floorplan || status=1; \
	exit $$status

# a release: the whole sign-off from the committed files, then the hand-off package
.PHONY: release
release: signoff
	$(SUBMAKE) handoff

# a dry run of the sign-off, the release and CI runs nothing and leaves the build folder as it was; the same
# check on a copy of this file whose sign-off recipe calls make by name, as it did up to release 1.2, must fail
DRY_RUN_DIR = $(BUILD)/dry-run
DRY_RUN_TARGETS = signoff release ci
.PHONY: dry-run-check dry-run-check-fails
dry-run-check:
	scripts/dry_run.sh Makefile $(BUILD) $(DRY_RUN_DIR) $(DRY_RUN_TARGETS) CONFIG=$(CONFIG)

dry-run-check-fails:
	rm -rf $(DRY_RUN_DIR)-fails && mkdir -p $(DRY_RUN_DIR)-fails/build
	sed 's/^\t\$$(SUBMAKE) -j 1 -k ir-report/\t$$(MAKE) --no-print-directory -j 1 -k ir-report/' Makefile \
	  > $(DRY_RUN_DIR)-fails/Makefile
	grep -q '^	$$(MAKE) --no-print-directory -j 1 -k ir-report' $(DRY_RUN_DIR)-fails/Makefile
	! scripts/dry_run.sh $(DRY_RUN_DIR)-fails/Makefile $(DRY_RUN_DIR)-fails/build $(DRY_RUN_DIR)-fails/work signoff \
	  CONFIG=$(CONFIG) > $(DRY_RUN_DIR)-fails/check.log 2>&1
	cat $(DRY_RUN_DIR)-fails/check.log
	grep -q '^FAIL the dry run started the sign-off command' $(DRY_RUN_DIR)-fails/check.log
	grep -q '^FAIL the dry run made or changed' $(DRY_RUN_DIR)-fails/check.log
	grep -q '^dry_run: FAIL' $(DRY_RUN_DIR)-fails/check.log

# paths through logic alone from hresetn, which may fall at any time: they may reach only registers that it
# resets, never a clock-gate enable or the data of a register or memory that it leaves (the RTL, flattened
# at word level; the kit cells that the RTL instantiates and the memories are read as boxes)
RESET_PATHS_DIR = $(BUILD)/reset-paths
RESET_PATHS_LIBS = $(foreach lib,SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz AO_RVT_SS_nldm_211120.lib.gz,\
  $(KIT_LIB_DIR)/asap7sc7p5t_$(lib)) $(foreach memory,$(KIT_MEMORIES),$(KIT_LIB_DIR)/$(memory).lib)
RESET_PATHS_CHECK = python3 scripts/reset_paths.py $(1) hresetn 0 ICGx1_ASAP7_75t_R
# $(call reset_paths_netlist,rtl files,json netlist)
reset_paths_netlist = yosys -q -l $(2).log -p 'read_liberty -lib $(RESET_PATHS_LIBS); \
  read_slang --allow-use-before-declare --ignore-assertions --top $(TOP) $(foreach p,$(TOP_PARAMETERS),-G $(p)) $(1); \
  hierarchy -top $(TOP); proc; opt_clean; write_json $(2)'
.PHONY: reset-paths reset-paths-fails
reset-paths:
	rm -rf $(RESET_PATHS_DIR) && mkdir -p $(RESET_PATHS_DIR)
	$(call reset_paths_netlist,$(RTL_FILES),$(RESET_PATHS_DIR)/rtl.json)
	$(call RESET_PATHS_CHECK,$(RESET_PATHS_DIR)/rtl.json) | tee $(RESET_PATHS_DIR)/report.txt

# the same check on a copy of the RTL whose crossing decides its transfers from hresetn itself, as up to
# release 1.4, must fail on the configuration hold register
reset-paths-fails:
	rm -rf $(RESET_PATHS_DIR)-fails && mkdir -p $(RESET_PATHS_DIR)-fails
	sed 's/^  assign fabric_clear = fabric_reset | core_rst_fabric;/  assign fabric_clear = !hresetn | core_rst_fabric;/' \
	  rtl/tsu_cdc.sv > $(RESET_PATHS_DIR)-fails/tsu_cdc.sv
	grep -q '^  assign fabric_clear = !hresetn | core_rst_fabric;' $(RESET_PATHS_DIR)-fails/tsu_cdc.sv
	$(call reset_paths_netlist,$(patsubst rtl/tsu_cdc.sv,$(RESET_PATHS_DIR)-fails/tsu_cdc.sv,$(RTL_FILES)),$(RESET_PATHS_DIR)-fails/rtl.json)
	! $(call RESET_PATHS_CHECK,$(RESET_PATHS_DIR)-fails/rtl.json) > $(RESET_PATHS_DIR)-fails/report.txt
	tail -3 $(RESET_PATHS_DIR)-fails/report.txt
	grep -q '^  not reset by hresetn: register u_cdc.hold_cfg\[0\]: the enable of clock gate u_cdc.u_hold_gate' \
	  $(RESET_PATHS_DIR)-fails/report.txt
	grep -q '^reset_paths: FAIL' $(RESET_PATHS_DIR)-fails/report.txt

# sign-off
.PHONY: signoff-ci signoff-goals signoff-early ci
signoff-ci:
	$(SIGNOFF_COMMAND) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci

# the goals need the outline's figures, which the placement check reads from the final layout
signoff-goals: $(STAMPS)/final.done
	$(SIGNOFF_COMMAND) run $(SIGNOFF_CONFIG) --only bench,placement,goals --out $(BUILD)/signoff-goals

signoff-early: $(STAMPS)/place.done
	$(SIGNOFF_COMMAND) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/export/placed.def --out $(BUILD)/signoff-early

# the sign-off command's bench and mutant checks run beside the layout and its checks, each in turn
FLOW_CHECKS = final placed-gate placed-gate-fails signoff-early check-floorplan check-floorplan-fails \
  check-floorplan-scan-fails check-floorplan-slvt-fails scan-shift scan-shift-fails reset-x reset-x-fails clock-report clock-report-fails \
  clock-report-routed clock-report-routed-fails routed-gate routed-gate-fails \
  equivalence
.PHONY: flow-checks
ci: tools-check
	$(SUBMAKE) reset-paths reset-paths-fails
	$(SUBMAKE) CONFIG=tsu_b reset-paths
	$(SUBMAKE) -j 3 signoff-ci flow-checks derivative-ci
	$(SUBMAKE) signoff-goals dry-run-check dry-run-check-fails
	$(SUBMAKE) CONFIG=tsu_b dry-run-check

# the derivative's lint, bench, mutants and coverage beside its flow through placement, with the cycle model's
# self-test, which compares the model with the bench runs of both designs
# (the flow's stages run one at a time, since its own make would start them side by side under -j)
DERIVATIVE_FLOW_CHECKS = place placed-gate check-floorplan signoff-early
.PHONY: derivative-ci derivative-flow
derivative-ci: model
	$(SUBMAKE) CONFIG=tsu_b -j 2 signoff-ci derivative-flow

derivative-flow:
	$(SUBMAKE) -j 1 $(DERIVATIVE_FLOW_CHECKS)

flow-checks:
	$(SUBMAKE) -j 1 $(FLOW_CHECKS)

# the base design's rtl against the synthesized netlist of release 1.1, rebuilt from that commit; the netlist
# must hash as the release run's did, so that the proof covers the netlist that release 1.1 laid out. Release
# 1.5 changed the block's RTL, so this runs at commit e3461df, the last before that change, and outside CI
BASE_EQUIVALENCE_COMMIT = e3461df
RELEASED_COMMIT = 12cf7df
RELEASED_SYNTH_SHA256 = 3faa621636e763cf9a4eef9c527a07b8c08eba633407ef5ed7bc55804a72457a
RELEASED_DIR = $(BUILD)/released
.PHONY: base-equivalence
base-equivalence:
	@[ $(CONFIG) = tsu ] || { echo "base-equivalence: the base design only (CONFIG=tsu)"; exit 1; }
	@git diff --quiet $(BASE_EQUIVALENCE_COMMIT) -- rtl \
	  || { echo "base-equivalence: the RTL differs from commit $(BASE_EQUIVALENCE_COMMIT)'s; run it there"; exit 1; }
	rm -rf $(RELEASED_DIR) && mkdir -p $(RELEASED_DIR)/source $(RELEASED_DIR)/check/in
	git archive $(RELEASED_COMMIT) | tar -x -C $(RELEASED_DIR)/source
	$(SUBMAKE) -C $(RELEASED_DIR)/source BUILD=build synth > $(RELEASED_DIR)/synth.log 2>&1 \
	  || { tail -20 $(RELEASED_DIR)/synth.log; exit 1; }
	echo '$(RELEASED_SYNTH_SHA256)  $(RELEASED_DIR)/source/build/synth/tsu.v' | sha256sum -c
	$(call equivalence_reference,$(TOP),$(RELEASED_DIR)/check/in/ref.v,$(RTL_FILES),$(TOP_PARAMETERS))
	sed -e '1,40s/, scan_out);/);/' -e 's/^  output \[16:0\] scan_out;/  wire [16:0] scan_out;/' \
	  $(RELEASED_DIR)/source/build/synth/tsu.v > $(RELEASED_DIR)/check/in/net.v
	! grep -q '^ *output .*scan_out' $(RELEASED_DIR)/check/in/net.v
	cp -r $(RELEASED_DIR)/source/build/synth/stages $(RELEASED_DIR)/check/in/stages
	$(call equivalence_job,$(RELEASED_DIR)/check/job.yaml,$(TOP),in/ref.v,in/net.v,in/stages)
	$(call equivalence,$$(realpath $(RELEASED_DIR)/check),job.yaml)
