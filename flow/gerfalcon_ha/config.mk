# ------------------------------------------------------------------------------
# config.mk   top level, flow settings
# ------------------------------------------------------------------------------

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO     := $(abspath $(TOP_FLOW)/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = gerfalcon_ha
export DESIGN_NICKNAME = gerfalcon_ha
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/gerfalcon_ha.v
export SDC_FILE            = $(REPO)/constraints/gerfalcon_ha_1200.sdc

# ------------------------------------------------------------------------------
# Bank views
# ------------------------------------------------------------------------------

# The eight banks are one hardened master, read as its abstract and the
# timing view of each corner from the bank's own run.
BANK_CELL  ?= dir_bank
BANK_VIEWS ?= $(REPO)/build/$(BANK_CELL)/views

export ADDITIONAL_LEFS = $(BANK_VIEWS)/$(BANK_CELL).lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/$(BANK_CELL)_slow.lib

# The bank's GDS joins the top's once the bank has been routed. Until then
# the bank cell stays empty in the top's GDS. The memories inside the bank
# have no GDS of their own.
BANK_GDS ?= $(REPO)/build/$(BANK_CELL)/final/$(BANK_CELL).gds

ifneq ($(wildcard $(BANK_GDS)),)
export ADDITIONAL_GDS  = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*
else
export GDS_ALLOW_EMPTY = $(BANK_CELL)|fake.*
endif

# ------------------------------------------------------------------------------
# Corner and cells
# ------------------------------------------------------------------------------

# Setup is closed at SS, 0.63 V and 100 C, as in the bank, and hold at FF.
# Every stage after synthesis times both corners.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/$(BANK_CELL)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/$(BANK_CELL)_fast.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline follows from the bank's size, so outline.tcl sets DIE_AREA
# and CORE_AREA when the floorplan starts.
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(REPO)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/banks.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/bumps.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# The bank's own IR run is fed where the top's M6 straps cross this bank's
# M5 pins. Of the four pairs' feeds, pair 3's gave the bank the largest drop.
BANK_FEED_INSTANCE = u_bank_6

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains 0 to 15 run through the banks. The top's clk_core flops take chains
# 16 to 18 and its clk_reg flops chain 19.
export SCAN_ENABLE     = scan_en
export SCAN_DOMAINS    = clk_core:16,17,18 clk_reg:19
export SCAN_MAX_LENGTH = 2000

# Synchronizer flops stay plain, so that no chain runs through a crossing.
export SCAN_EXCLUDE    = *_sync.stage_first* *_sync.stage_second*

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/repair_settings.tcl
export POST_GLOBAL_PLACE_TCL = $(REPO)/flow/common/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(TOP_FLOW)/scan_enable_tree.tcl
export POST_RESIZE_TCL       = $(TOP_FLOW)/post_resize.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# clk_core gets a trunk of its own up the spine, and the tree builder builds
# only below its taps. Timing is repaired in POST_CTS_TCL, after the taps are
# balanced and the constraints are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export TOP_SDC                = $(REPO)/constraints/gerfalcon_ha_1200.sdc

# The trunk's repeater below the hub is swapped to this cell, which holds
# the mean clk_core arrival at release 1.2's (clock_trunk.tcl). Left empty,
# the trunk keeps its own buffers. With the memories' corner views the
# LVT BUFx24 of release 1.3 gave 452.6 ps at SS, 5.3 ps early, and the RVT
# BUFx16f brings it 7.0 ps later (release 1.4 record, section 3).
export CLOCK_HUB_REPEATER = BUFx16f_ASAP7_75t_R

# Spare clusters are placed by clock_trunk.tcl ahead of the trunk: one in
# every spine stage fence, eight along the south strip, one beside the
# epoch controller and one beside the register port, and wherever else a
# logic cell would be more than 22 um from one (Gerfalcon-HA
# specification, section 8.6).
export SPARE_CELLS_TCL = $(REPO)/flow/common/spare_cells.tcl
export SPARE_RADIUS    = 22
export SPARE_BANDS     = {0 0 262.548 30 8 1}
export SPARE_BESIDE    = u_epoch_ctrl u_reg_port

# Hold is repaired to 18 ps on estimated wires. Routing took about 4 ps of
# a 10 ps margin, and flat timing in shift mode read the mesh inputs' hold
# 7 ps below the flow's, at -1.1 ps. The stage checks ask for 10 ps after
# routing.
export HOLD_SLACK_MARGIN      = 18

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Hold is repaired once more on the extracted routed layout.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/post_route.tcl

# ECO on the routed top (eco.tcl): each INSTANCE:CELL takes a cell of equal
# footprint in place. The trunk's root buffer goes from LVT to RVT, which
# delays every tap and bank alike and moves the mean clk_core arrival back
# to within 5 ps of release 1.2's (design review S3). The timer foresaw,
# on the routed layout with sign-off's extraction, 450.3 -> 459.2 ps at SS
# and 276.6 -> 279.5 ps at FF, against 457.9 and 281.9 (release 1.4
# record, section 5). The tree rebuilt after a swap at the hub came 2.3 ps
# early instead, so this swap is made after routing, where nothing moves.
export ECO_CELL_SWAPS = clk_core_root_buf:BUFx16f_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Parasitics and reports
# ------------------------------------------------------------------------------

export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/layer_rc.tcl
