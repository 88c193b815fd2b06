# DESIGN
export DESIGN_NAME = urpf_lookup
export DESIGN_NICKNAME = urpf_lookup
export PLATFORM = asap7
export VERILOG_FILES = $(URPF_RTL)
export SDC_FILE = $(URPF_ROOT)/constraints/urpf_lookup.flow.sdc
export LAYER_PARASITICS_FILE = $(URPF_ROOT)/flow/urpf_lookup/setup.tcl

# MACROS
URPF_MACROS = fakeram7_256x32 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(URPF_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(URPF_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
# Synthesis maps at SS. Repair sees SS for setup and FF for hold, with the macros' typical views in both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT first gives flops, ties and the tree. SLVT is loaded for repair only: synthesis gets it on its dont-use list.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# FLOORPLAN
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(URPF_ROOT)/flow/urpf_lookup/floorplan.tcl
export PDN_TCL = $(URPF_ROOT)/flow/urpf_lookup/pdn.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(URPF_ROOT)/flow/urpf_lookup/place.tcl
export TNS_END_PERCENT = 100
# Placement is the first stage whose repair reads the setup margin, so it sits in this section and every
# later stage follows its stamp
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# The SRAM clock pins leave the clock net for the tree builder and join the register tree after it
export PRE_CTS_TCL = $(URPF_ROOT)/flow/urpf_lookup/clock_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The stock arguments without the dummy loads, 148 cells that only even out the leaf buffers' loads: with
# the far SRAM feed the partition then takes 105 fewer hold buffers (run record hold-variants-2)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
export POST_CTS_TCL = $(URPF_ROOT)/flow/urpf_lookup/clock.tcl
# The partition keeps 4 to 6 ps of hold for flat timing at the top, so repair aims 10 ps above zero. The
# SRAM inputs get more in the flow's constraints.
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Clock nets go on M4 and M5, where setup.tcl estimates them
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(URPF_ROOT)/flow/urpf_lookup/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(URPF_ROOT)/flow/urpf_lookup/route_repair.tcl
