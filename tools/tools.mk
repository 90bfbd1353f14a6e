# synthesis, layout, simulation and equivalence tools, and the options that the project runs them with

THREADS ?= 8
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_MEMORIES = fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64

# synthesis at the slow corner in LVT and RVT, leaving SLVT to timing repair; the memories' Liberty
# goes last, since the first file sets the units
SYNTH_FLAVOURS = LVT RVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_FLAVOURS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach memory,$(KIT_MEMORIES),$(KIT_LIB_DIR)/$(memory).lib)

SYNTHESIS = gatesyn
SYNTH_EFFORT ?= medium
# $(call synthesize,top,netlist,stages folder,parameters,rtl files,sdc,dont-use patterns)
synthesize = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LIBS='$(SYNTH_LIBS)' \
  SYNTH_FILES='$(5)' SYNTH_SDC=$(6) SYNTH_SDC_DIR=/opt/signoff SYNTH_DONT_USE='$(7)' \
  $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4)

# layout: the flow's scripts run on laypnr, which takes OpenROAD's commands
PNR = laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
# options of laypnr's own for the layout scripts' repairs
export PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)
ORFS_TOOLS = OPENROAD_EXE=$(shell command -v $(PNR))

# simulation of the rtl bench
SIMULATOR = poppy
# the rtl instantiates the clock gate, and an inverter and AND-OR cell in the reset bypass
KIT_CELL_MODELS = $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,\
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)
# $(call simulate,file list,top,seed,plusargs)
simulate = $(SIMULATOR) sim -f $(1) $(addprefix -v ,$(KIT_CELL_MODELS)) --top $(2) --seed $(3) --threads $(THREADS) $(4)
# gate-level simulation of a netlist with the kit's cell models, timing paths and checks off
# $(call simulate_netlist,file list,top,seed,plusargs)
simulate_netlist = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) -nospecify $(4)

# equivalence of the last netlist with the rtl, scan outputs taken off both sides
EQUIVALENCE = eqcheck
EQUIV_BUDGET_S = 3600
# $(call equivalence_reference,top,reference,rtl files,parameters)
equivalence_reference = $(SYNTHESIS) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  $(foreach parameter,$(4),-G $(parameter)) --remove-port scan_out --threads $(THREADS) -o $(2) $(3)
# $(call equivalence_job,job file,top,reference,netlist,stages folder); paths count from the job's folder
define equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(3)', '$(3).boxes']" \
	  "  - ['$(4)', '$(3).boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, hclk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['$(5)']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)
endef
comma = ,
space = $(subst x,,x x)
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach memory,$(KIT_MEMORIES),$(KIT_LIB_DIR)/$(memory).lib)
# run from the job's own folder, which must be no symbolic link
equivalence = cd $(1) && $(EQUIVALENCE) --config $(2)

# every tool above must be installed; a missing one stops the build here rather than midway
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTHESIS) $(PNR) $(SIMULATOR) $(EQUIVALENCE); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
