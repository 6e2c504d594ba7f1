FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = kholm_ti
export DESIGN_NICKNAME = kholm_ti
export PLATFORM        = ihp-sg13g2

# sources
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
DESIGN_INFO  = tclsh $(FLOW_DIR)/design_files.tcl $(DESIGN_JSON)
export VERILOG_FILES        := $(shell $(DESIGN_INFO) files $(PROJECT_ROOT))
export VERILOG_INCLUDE_DIRS := $(shell $(DESIGN_INFO) inc $(PROJECT_ROOT))
export VERILOG_DEFINES      := $(shell $(DESIGN_INFO) defines $(PROJECT_ROOT))
export CONSTRAINTS_DIR      ?= $(PROJECT_ROOT)/constraints
export SDC_FILE             ?= $(FLOW_DIR)/flow.sdc
# the stages after synthesis read the flow SDC again under this name
export FLOW_SDC             ?= $(FLOW_DIR)/flow.sdc

# SRAMs, all views from the kit: the two-port macros are not in the platform
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_2P_256x16_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_2048x64_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast

# synthesis
export ABC_AREA             = 1
export REMOVE_ABC_BUFFERS   = 1
export SYNTH_HIERARCHICAL   = 0
# buffers between the ports and the pad cells would stand in the core
export SYNTH_INSBUF         = 0
export ABC_CLOCK_PERIOD_IN_PS = 11428
# pad cells would serve ABC and the resizer as buffers
export DONT_USE_CELLS       = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA \
                              sg13g2_IOPadOut30mA sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA \
                              sg13g2_IOPadTriOut30mA sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA \
                              sg13g2_IOPadInOut30mA

# floorplan; CORE_SIZE is revised at RTL freeze, and everything else follows from it
export CORE_SIZE          ?= 3327 2773
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pads.tcl
export PAD_LIST           ?= $(FLOW_DIR)/pads
export DONT_BUFFER_PORTS   = 1
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 10 10
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_pads.tcl

# placement
export PLACE_DENSITY       ?= 0.55
export GPL_TIMING_DRIVEN    = 0
# The placer's congestion estimate counts the tiles over the SRAMs as overflowed and loops
# on them without gain; a global route judges congestion instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/pad_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_SETUP_MARGIN   ?= 0.1
# Register groups on either side of the top bank row in global placement (flow/place_regions.tcl).
# Tried once: the groups split the logic cones between the sides, 1,698 nets crossed the row
# against 292 without them, and placement ended at -4.77 ns; off until the cut follows the
# registers (runs/detailed_route.rst).
export PLACE_REGIONS        ?= 0
# Nets across a bank row are buffered in the row's channel, and global placement runs again
# with the buffers held (flow/channel_buffers.tcl).
export CHANNEL_BUFFERS      ?= 1
# The combiner in a region at the top row's channel mouth (flow/combiner_region.tcl). Tried
# once: global placement diverged (GPL-0305) and, with a larger box, refused the region at
# 153% utilization (GPL-0301); off (runs/channel_buffers.rst).
export COMBINER_REGION      ?= 0
# timing repair keeps the channel buffers
export SKIP_BUFFER_REMOVAL   = 1
export SCAN_CHAINS          = 8
export SKIP_REPORT_METRICS ?= 1

# clock tree; the kit's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 300
# CTS_ARGS replaces the two settings above, so they are repeated. The global router had to
# strip the clock nets' default spacing rule one net at a time to clear the north band.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -apply_ndr none
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN    ?= 0.3
export HOLD_SLACK_MARGIN     ?= 0.1
export TX_HOLD_MARGIN        ?= 0.1
# clk_core sinks beyond the bank rows on branch buffers at the channels' mouths (cts_pre.tcl)
export CLOCK_BRANCHES        ?= 1
export CLOCK_WINDOW          ?= 0.3
export CLOCK_SRAM_SPAN       ?= 0.4

# routing. About 110 tracks of overflow stay where nets enter the band over the north SRAMs'
# lower edge, from round 30 on; the global router leaves them to the detailed router, which
# sees the tracks between the SRAMs' straps.
# Repair with global-route parasitics took over an hour here (1,000 nets in three minutes
# past 25,000), so the tree stage repairs with margin and the routed database gets an ECO.
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -allow_congestion -congestion_report_iter_step 10 -verbose
# the floorplan stores the layer adjustments; the channels' and the SRAMs' routing views are
# set here, and the SRAMs' own views come back after detailed routing
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_pre.tcl
# The antenna repair after global routing re-routes its nets through the router's congestion
# rounds, and sat in one such route for over 25 minutes; the repair after detailed routing
# does the work.
export SKIP_ANTENNA_REPAIR   = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl
# The antenna repair after detailed routing inserted 1,107 diodes for 172 nets, and the detailed
# route that followed stalled at about 455 violations for 20 iterations of 1 to 2 minutes (the
# first pass had ended at 4), with up to four more such rounds to come. It is left out until
# the diodes have room; the antenna item stays open.
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 1

# the kit's decap cells break Metal1 spacing (M1.b), so the rows take plain fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FILLCELL_TCL = $(FLOW_DIR)/fill_pre.tcl

# drop analysis
export PWR_NETS_VOLTAGES = VDD 1.2
export GND_NETS_VOLTAGES = VSS 0.0
