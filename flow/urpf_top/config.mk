# DESIGN
export DESIGN_NAME = urpf_top
export DESIGN_NICKNAME = urpf_top
export PLATFORM = asap7
export VERILOG_FILES = $(URPF_RTL)
export SDC_FILE = $(URPF_ROOT)/constraints/urpf_top.flow.sdc
export LAYER_PARASITICS_FILE = $(URPF_ROOT)/flow/urpf_top/setup.tcl

# MACROS
# The lookup partitions come in as hardened views, so synthesis keeps urpf_lookup as a black box. Its RTL
# stays in the file list for the black box's ports, and the partition's memories are read as Liberty
# alone so that the unused wrappers elaborate.
TOP_MACROS = fakeram7_2048x39 fakeregfile_64x64
PARTITION_MACROS = fakeram7_256x32 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TOP_PARTITION_LEF)
export ADDITIONAL_LIBS = $(foreach macro,$(TOP_MACROS) $(PARTITION_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SYNTH_BLACKBOXES = urpf_lookup
export ADDITIONAL_GDS = $(TOP_PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at SS. Repair sees SS for setup and FF for hold, each with its own partition view and
# the memories' typical views.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_PARTITION_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_PARTITION_LIB_FAST)

# SYNTHESIS
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(URPF_ROOT)/flow/urpf_top/blackbox.tcl
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# FLOORPLAN
# The outline follows the partition's size, so outline.tcl sets the die and core areas when the floorplan starts
export PRE_FLOORPLAN_TCL = $(URPF_ROOT)/flow/urpf_top/outline.tcl
export FOOTPRINT_TCL = $(URPF_ROOT)/flow/urpf_top/floorplan.tcl
export PDN_TCL = $(URPF_ROOT)/flow/urpf_top/pdn.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_DETAIL_PLACE_TCL = $(URPF_ROOT)/flow/urpf_top/place.tcl
export TNS_END_PERCENT = 100
# Placement is the first stage whose repair reads the setup margin, so it sits in this section and every
# later stage follows its stamp
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# Every macro clock pin leaves the clock net for the tree builder. clock_detach.tcl builds the top's own
# trunk along the band and up the column, with a tap for each region's registers and a feed for each clock
# gate, and the tree builder builds only below them. After it, clock.tcl joins the memories to the register
# tree, feeds each partition from the trunk and delays every tap, gate and partition to the latest.
export PRE_CTS_TCL = $(URPF_ROOT)/flow/urpf_top/clock_detach.tcl

# A branch buffer that falls over a macro is moved off it by the obstruction check, which put one above the
# die's north edge, where legalization failed (DPL-0036). Without the check legalization moves it to the
# nearest row, which within one region is close.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(URPF_ROOT)/flow/urpf_top/clock.tcl
# Repair aims 10 ps above zero, and the memory inputs get more in the flow's constraints
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Clock nets go on M5 to M7, where setup.tcl estimates them
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(URPF_ROOT)/flow/urpf_top/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(URPF_ROOT)/flow/urpf_top/route_repair.tcl
# Fanout limit of the repairs after global routing and in the ECO (route.tcl)
export TOP_MAX_FANOUT = 32
