# ------------------------------------------------------------------------------
# Makefile   Gerfalcon-HA build, synthesis through placement
# ------------------------------------------------------------------------------

THREADS    ?= 8
BUILD      := build
BANK_FILES ?= rtl/files_bank.f
TOP_FILES  ?= rtl/files_top.f

# ------------------------------------------------------------------------------
# Products
# ------------------------------------------------------------------------------

# PRODUCT=eight builds the eight-bank product, dir_bank and gerfalcon_ha, and
# PRODUCT=four the four-bank derivative, dir_bank4 and gerfalcon_ha4, from
# the same RTL with GHA_FOUR_BANKS defined. Every target serves either one.
PRODUCT ?= eight

ifeq ($(PRODUCT),eight)
BANK        := dir_bank
TOP         := gerfalcon_ha
RTL_DEFINES :=
else ifeq ($(PRODUCT),four)
BANK        := dir_bank4
TOP         := gerfalcon_ha4
RTL_DEFINES := GHA_FOUR_BANKS
else
$(error PRODUCT is eight or four, not '$(PRODUCT)')
endif

# The eight-bank product's layouts are closed at the 1.2 GHz grade's
# constraints and signed off at both grades. The derivative is built for
# the 900 ps grade only, with the eight-bank product's constraints.
FLOW_SDC_dir_bank      := constraints/dir_bank_1200.sdc
FLOW_SDC_gerfalcon_ha  := constraints/gerfalcon_ha_1200.sdc
FLOW_SDC_dir_bank4     := constraints/dir_bank.sdc
FLOW_SDC_gerfalcon_ha4 := constraints/gerfalcon_ha.sdc

# The derivative's levels run the eight-bank levels' scripts, and each of
# their config.mk files includes the eight-bank one.
FLOW_BASE_dir_bank4     := dir_bank
FLOW_BASE_gerfalcon_ha4 := gerfalcon_ha

# $(call flow_scripts,LEVEL) is the folder of the scripts that LEVEL runs, and
# $(call flow_configs,LEVEL) the config.mk files that it reads.
flow_scripts = flow/$(or $(FLOW_BASE_$(1)),$(1))
flow_configs = flow/$(1)/config.mk$(if $(FLOW_BASE_$(1)), flow/$(FLOW_BASE_$(1))/config.mk)

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.ONESHELL:
.SUFFIXES:

# ------------------------------------------------------------------------------
# Settings shared by both levels
# ------------------------------------------------------------------------------

# Flops without a scan twin, latches, scan and negative-edge cells are barred,
# so that every register maps to DFFHQN and becomes SDFH after the floorplan.
# Clock gates and scan flops stay free for sizing.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL*

# $(call orfs,LEVEL) is the stock flow's make for one level.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
    RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/results \
    LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs \
    REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports \
    OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects \
    NUM_CORES=$(THREADS) \
    DONT_USE_CELLS='$(DONT_USE)' \
    $(PNR_FLOW_VARS)

# $(call orfs_value,LEVEL,VARIABLE) reads one of the stock flow's variables.
orfs_value = $(shell $(call orfs,$(1)) print-$(2) | sed -n 's/^$(2): *//p')

# A stage runs again only when the content of its inputs or settings changes.
STAGE := flow/common/stage.sh

# $(call stage_check,LEVEL,STAGE,SETTINGS,FILES) ends the recipe early when
# nothing has changed since the last pass.
define stage_check
status=0; $(STAGE) check $(BUILD)/$(1)/$(2).stamp '$(3)' $(4) || status=$$?
if [[ $$status == 0 ]]; then exit 0; elif [[ $$status != 1 ]]; then exit $$status; fi
endef

stage_done = $(STAGE) done $(BUILD)/$(1)/$(2).stamp

# $(call write_def,LEVEL,STEM) saves results/STEM.odb as results/STEM.def.
define write_def
DEF_ODB=$(BUILD)/$(1)/results/$(2).odb DEF_OUT=$(BUILD)/$(1)/results/$(2).def \
    $(call pnr_script,flow/common/write_def.tcl,$(BUILD)/$(1)/logs/$(2)_def.log)
endef

# ------------------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------------------

# $(1) target suffix, $(2) design name, $(3) RTL file list
define level

.PHONY: synth-$(1) floorplan-$(1) place-$(1) clean-$(1)

$(2)_libs       = $$(call orfs_value,$(2),WC_NLDM_LIB_FILES)
$(2)_macro_libs = $$(call orfs_value,$(2),ADDITIONAL_LIBS)
$(2)_lefs       = $$(call orfs_value,$(2),TECH_LEF) $$(call orfs_value,$(2),SC_LEF) \
                  $$(call orfs_value,$(2),ADDITIONAL_LEFS)

synth-$(1):
	@$$(call stage_check,$(2),synth,$$(DONT_USE) $$($(2)_libs),$(3) $$$$(cat $(3)) $$(FLOW_SDC_$(2)) $$(BANK_MEMORY_INPUTS) tools/synth.tcl)
	$$(call synthesize,$(2),$(3),$$(FLOW_SDC_$(2)),$$(BUILD)/$(2)/synth,$$($(2)_libs),$$($(2)_macro_libs),$$($(2)_lefs),$$(DONT_USE))
	$$(call stage_done,$(2),synth)

floorplan-$(1): synth-$(1)
	@$$(call stage_check,$(2),floorplan,$$(DONT_USE),$$(BUILD)/$(2)/synth/$(2).v $$(FLOW_SDC_$(2)) $$(BANK_MEMORY_INPUTS) $$(call flow_configs,$(2)) $$(wildcard $$(call flow_scripts,$(2))/*.tcl) flow/common/scan_swap.tcl)
	$$(call orfs,$(2)) do-yosys do-1_synth do-floorplan
	$$(call write_def,$(2),2_floorplan)
	$$(call stage_done,$(2),floorplan)

place-$(1): floorplan-$(1)
	@$$(call stage_check,$(2),place,$$(DONT_USE),$$(BUILD)/$(2)/results/2_floorplan.odb $$(FLOW_SDC_$(2)) $$(BANK_MEMORY_INPUTS) $$(call flow_configs,$(2)) $$(wildcard $$(call flow_scripts,$(2))/place_*.tcl) flow/common/scan_stitch.tcl flow/common/place_report.tcl)
	$$(call orfs,$(2)) do-place
	$$(call write_def,$(2),3_place)
	$$(call stage_done,$(2),place)

clean-$(1):
	rm -rf $$(BUILD)/$(2)

endef

$(eval $(call level,bank,$(BANK),$(BANK_FILES)))

# The top's stages read the bank's views, so they live in their own include.
-include flow/gerfalcon_ha/top.mk

# Protocol models, run outside CI.
include model/model.mk

# Simulator runs of the testbenches outside sign-off.
include tools/sim.mk

# Equivalence of the routed netlists with the RTL.
include tools/equiv.mk

# Flat timing of both levels and the SLVT share, run outside CI.
include scripts/checks.mk

# Hand-off views of both levels and their check.
include scripts/handoff.mk

# Pin order and port budget tables of both levels.
include scripts/tables.mk
include scripts/macro_views.mk

# ------------------------------------------------------------------------------
# Trial global route of the bank's memory pin channels
# ------------------------------------------------------------------------------

channel_dir := $(BUILD)/$(BANK)/channels

.PHONY: channels-bank

channels-bank: place-bank
	@$(call stage_check,$(BANK),channels,,$(BUILD)/$(BANK)/results/3_place.odb flow/dir_bank/channel_route.tcl flow/common/congestion_image.tcl)
	mkdir -p $(channel_dir)
	ROUTE_ODB=$(BUILD)/$(BANK)/results/3_place.odb ROUTE_DIR=$(channel_dir) \
	    $(call pnr_script,flow/dir_bank/channel_route.tcl,$(channel_dir)/route.log)
	IMAGE_LEFS='$($(BANK)_lefs)' IMAGE_DEF=$(BUILD)/$(BANK)/results/3_place.def \
	IMAGE_OVERFLOW=$(channel_dir)/overflow.rpt IMAGE_OUT=$(CURDIR)/$(channel_dir)/congestion.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
	    flow/common/congestion_image.tcl > $(channel_dir)/image.log 2>&1
	column -t $(channel_dir)/mouths.tsv
	$(call stage_done,$(BANK),channels)

# ------------------------------------------------------------------------------
# Bank, clock tree to GDS
# ------------------------------------------------------------------------------

bank_dir     := $(BUILD)/$(BANK)
bank_results := $(bank_dir)/results
# The memories' corner views and their derate are read by every stage.
BANK_MEMORY_INPUTS = $(MACRO_VIEW_FILES) constraints/memory_derate.sdc

bank_flow    := $(call flow_configs,$(BANK)) flow/dir_bank/layer_rc.tcl $(BANK_MEMORY_INPUTS)

# Runs of the bank are compared with one another, so its stages always run
# on eight threads.
$(addsuffix -bank,synth floorplan place channels cts groute route final views ci-flow): \
    override THREADS := 8

.PHONY: cts-bank groute-bank route-bank final-bank

cts-bank: place-bank
	@$(call stage_check,$(BANK),cts,$(DONT_USE),$(bank_results)/3_place.odb $(FLOW_SDC_$(BANK)) $(bank_flow) flow/dir_bank/pre_cts.tcl flow/dir_bank/post_cts.tcl flow/common/spare_cells.tcl)
	$(call orfs,$(BANK)) do-cts
	$(call write_def,$(BANK),4_cts)
	$(call stage_done,$(BANK),cts)

# The global route is a stage of its own, so that it can be judged, with its
# congestion picture, before the detailed route is started.
groute-bank: cts-bank
	@$(call stage_check,$(BANK),groute,$(DONT_USE),$(bank_results)/4_cts.odb $(bank_results)/4_cts.sdc $(bank_flow) flow/common/congestion_image.tcl)
	$(call orfs,$(BANK)) do-5_1_grt
	$(call write_def,$(BANK),5_1_grt)
	IMAGE_LEFS='$($(BANK)_lefs)' IMAGE_DEF=$(bank_results)/5_1_grt.def \
	IMAGE_OVERFLOW=$(bank_dir)/reports/congestion.rpt IMAGE_OUT=$(CURDIR)/$(bank_dir)/reports/5_1_grt.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
	    flow/common/congestion_image.tcl > $(bank_dir)/logs/5_1_grt_image.log 2>&1
	$(call stage_done,$(BANK),groute)

route-bank: groute-bank
	@$(call stage_check,$(BANK),route,$(DONT_USE),$(bank_results)/5_1_grt.odb $(bank_results)/5_1_grt.sdc $(bank_flow))
	$(call orfs,$(BANK)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(BANK),5_route)
	$(call stage_done,$(BANK),route)

# The sign-off configuration reads the final DEF and GDS from final/.
# The final report deletes every routing obstruction after it saves
# 6_final.odb and before it writes 6_final.def. The DEF is written again from
# 6_final.odb, so that it keeps the twelve M5 blockages along the memories'
# pin edges, in a session of the stock flow, which heads the DEF with the
# router's own name.
final-bank: route-bank
	@$(call stage_check,$(BANK),final,$(DONT_USE),$(bank_results)/5_route.odb $(bank_results)/5_route.sdc $(bank_flow) flow/common/write_def.tcl)
	$(call orfs,$(BANK)) do-finish
	DEF_ODB=$(CURDIR)/$(bank_results)/6_final.odb DEF_OUT=$(CURDIR)/$(bank_results)/6_final.def \
	    $(call orfs,$(BANK)) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=6_final_def > /dev/null
	$(call orfs,$(BANK)) do-gds
	mkdir -p $(bank_dir)/final
	cp $(bank_results)/6_final.def $(bank_dir)/final/$(BANK).def
	cp $(bank_results)/6_final.gds $(bank_dir)/final/$(BANK).gds
	$(call stage_done,$(BANK),final)

# ------------------------------------------------------------------------------
# Bank views for the top
# ------------------------------------------------------------------------------

# The views are written from the final layout. BANK_VIEW_STAGE=place or cts
# gives early views from that stage instead.
BANK_VIEW_STAGE ?= final

view_dir        := $(bank_dir)/views
view_stem_place := 3_place
view_stem_cts   := 4_cts
view_stem_final := 6_final
view_database    = $(bank_results)/$(view_stem_$(BANK_VIEW_STAGE)).odb

.PHONY: views-bank

# The views' constraints are the bank's without set_driving_cell, because the
# timing model would count the clock port's driver into every arc. Each
# corner is written in a session of its own.
# $(call bank_views,LEVEL,DATABASE,SPEF,DIR,TREE) writes the LEF and the three
# Liberty views of one bank database into DIR.
define bank_views
mkdir -p $(4)
sed '/^set_driving_cell/{:join; /\\$$/{N; b join}; d}' $(FLOW_SDC_$(1)) > $(4)/dir_bank_views.sdc
if grep -n set_driving_cell $(4)/dir_bank_views.sdc; then exit 1; fi
for corner in slow:WC typical:TC fast:BC; do
    name=$${corner%%:*}
    lef=$$([[ $$name == slow ]] && echo $(CURDIR)/$(4)/$(1).lef || true)
    VIEW_LIBS=$${corner#*:}_NLDM_LIB_FILES VIEW_MEMORY_LIBS=$${corner#*:}_MEMORY_LIBS VIEW_ODB=$(CURDIR)/$(2) \
    VIEW_SDC=$(CURDIR)/$(4)/dir_bank_views.sdc VIEW_TREE=$(5) \
    VIEW_SPEF=$(if $(3),$(CURDIR)/$(3)) \
    VIEW_LIBRARY=$(1)_$$name VIEW_LIB_OUT=$(CURDIR)/$(4)/$(1)_$$name.lib \
    VIEW_LEF_OUT=$$lef \
        $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
        RUN_LOG_NAME_STEM=views_$$name > /dev/null \
        || { tail -n 30 $(BUILD)/$(1)/logs/views_$$name.log; exit 1; }
done
python3 flow/common/check_views.py --cell $(1) --lef $(4)/$(1).lef \
    --pin-layer M4 --supply-layer M5 --obstructions M1,M2,M3,M4,M5 \
    $(addprefix $(4)/$(1)_,slow.lib typical.lib fast.lib)
endef

views-bank: $(BANK_VIEW_STAGE)-bank
	@$(call stage_check,$(BANK),views,$(BANK_VIEW_STAGE),$(view_database) $(FLOW_SDC_$(BANK)) $(BANK_MEMORY_INPUTS) flow/dir_bank/layer_rc.tcl flow/common/write_views.tcl flow/common/check_views.py)
	$(call bank_views,$(BANK),$(view_database),$(if $(filter final,$(BANK_VIEW_STAGE)),$(bank_results)/6_final.spef),$(view_dir),$(if $(filter place,$(BANK_VIEW_STAGE)),0,1))
	echo "views-bank: views of $(view_database) in $(view_dir)"
	$(call stage_done,$(BANK),views)

# ------------------------------------------------------------------------------
# Continuous integration of the bank's flow
# ------------------------------------------------------------------------------

# $(call check_bank_stage,STEM) checks one stage database of the bank with
# the committed constraints, and fails on a finding that signoff/pending does
# not list. Warnings on names that match nothing are taken from the log.
define check_bank_stage
CHECK_STAGE=$(1) CHECK_SDC=$(CURDIR)/$(FLOW_SDC_$(BANK)) \
CHECK_FINDINGS=$(CURDIR)/$(bank_dir)/checks/$(1).tsv CHECK_SUMMARY=$(CURDIR)/$(bank_dir)/checks/$(1).rpt \
    $(call orfs,$(BANK)) run RUN_SCRIPT=$(CURDIR)/flow/common/check_stage.tcl \
    RUN_LOG_NAME_STEM=check_$(1) > /dev/null \
    || { tail -n 30 $(bank_dir)/logs/check_$(1).log; exit 1; }
sed -n '/^check_stage.tcl: constraints begin/,/^check_stage.tcl: constraints end/p' \
    $(bank_dir)/logs/check_$(1).log | { grep -E '$(PNR_UNMATCHED)' || true; } \
    | sed 's/^/$(BANK):sdc:unmatched\t/' >> $(bank_dir)/checks/$(1).tsv
echo "-- $(1)"
cat $(bank_dir)/checks/$(1).rpt
flow/common/pending.sh $(bank_dir)/checks/$(1).tsv signoff/pending || status=1
endef

.PHONY: ci-flow-bank

# The whole flow of the bank as far as it goes, then the checks of each
# stage database. Views are checked as they are written.
ci-flow-bank: final-bank views-bank
	@mkdir -p $(bank_dir)/checks
	status=0
	for stem in 3_place 4_cts 6_final; do
	    $(call check_bank_stage,$$stem)
	done
	exit $$status

# ------------------------------------------------------------------------------
# Path groups of a stage database, for the run records
# ------------------------------------------------------------------------------

PATHS_STAGE ?= 3_place

.PHONY: path-groups

# $(call path_groups,LEVEL) writes the worst path of each group and the
# slack histogram of one stage database to reports/paths_STAGE.rpt.
define path_groups
PATHS_STAGE=$(PATHS_STAGE) PATHS_SDC=$(CURDIR)/$(FLOW_SDC_$(1)) \
PATHS_GROUPS=$(CURDIR)/flow/common/path_groups_$(or $(FLOW_BASE_$(1)),$(1)).tcl PATHS_OUT=$(CURDIR)/$(BUILD)/$(1)/reports/paths_$(PATHS_STAGE).rpt \
    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/path_groups.tcl \
    RUN_LOG_NAME_STEM=paths_$(PATHS_STAGE) > /dev/null \
    || { tail -n 30 $(BUILD)/$(1)/logs/paths_$(PATHS_STAGE).log; exit 1; }
echo "== $(1), $(PATHS_STAGE)"
cat $(BUILD)/$(1)/reports/paths_$(PATHS_STAGE).rpt
endef

path-groups:
	@$(call path_groups,$(BANK))
	$(call path_groups,$(TOP))

# The same groups at SS on sign-off's extraction of a run, such as
# PATHS_RUN=dir_bank_1200, into that run's folder.
PATHS_RUN ?= $(if $(filter four,$(PRODUCT)),$(BANK),dir_bank_1200)
PATHS_LEVEL ?= $(firstword $(foreach level,gerfalcon_ha4 gerfalcon_ha dir_bank4,$(if $(filter $(level)%,$(PATHS_RUN)),$(level))) dir_bank)
paths_level  = $(PATHS_LEVEL)
paths_base   = $(or $(FLOW_BASE_$(paths_level)),$(paths_level))
PATHS_GRADE ?= $(if $(filter %_1200,$(PATHS_RUN)),1200,base)
paths_sdc    = $(if $(filter 1200,$(PATHS_GRADE)),constraints/$(paths_base)_1200.sdc,constraints/$(paths_base).sdc)

.PHONY: path-groups-signoff

# The groups' setup at SS go to paths_SS.rpt and their hold at FF to
# paths_FF_hold.rpt.
paths_libs = $(call orfs_value,$(paths_level),$(1)_LIB_FILES)

path-groups-signoff:
	@run=$(SIGNOFF_DIR)/$(PATHS_RUN)
	for check in SS:max:SLOW:paths_SS FF:min:FAST:paths_FF_hold; do
	    IFS=: read -r corner delay libs stem <<< "$$check"
	    PATHS_STAGE=6_final PATHS_SDC=$(paths_sdc) PATHS_GROUPS=flow/common/path_groups_$(paths_base).tcl \
	    PATHS_OUT=$$run/$$stem.rpt PATHS_NETLIST=$$run/layout/final.v PATHS_SPEF=$$run/parasitics/$$corner.spef \
	    PATHS_DESIGN=$(paths_level) PATHS_DELAY=$$delay \
	    PATHS_LIBS="$$([[ $$libs == SLOW ]] && echo '$(call paths_libs,SLOW)' || echo '$(call paths_libs,FAST)')" \
	        timeout 1200 sta -no_splash -threads 1 -exit flow/common/path_groups.tcl > $$run/$$stem.log 2>&1 \
	        || { tail -n 20 $$run/$$stem.log; exit 1; }
	    echo "== $(PATHS_RUN), $$corner, $$([[ $$delay == max ]] && echo setup || echo hold)"
	    cat $$run/$$stem.rpt
	done

# ------------------------------------------------------------------------------
# Floorplan and scan targets of the placed layouts
# ------------------------------------------------------------------------------

check_floorplan := openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
check_dir       := $(BUILD)/check_floorplan/$(TOP)

.PHONY: check-floorplan test-check-floorplan

check-floorplan:
	@status=0
	CHECK_LEFS='$($(BANK)_lefs)' CHECK_DEF=$(BUILD)/$(BANK)/results/3_place.def \
	    CHECK_CONFIG='$(call flow_configs,$(BANK))' $(check_floorplan) || status=1
	CHECK_LEFS='$(top_lefs)' CHECK_DEF=$(BUILD)/$(TOP)/results/3_place.def \
	    CHECK_CONFIG='$(call flow_configs,$(TOP))' $(check_floorplan) || status=1
	exit $$status

# Each bad copy must fail the one check that it breaks, and the layout it
# was made from must pass that check.
test-check-floorplan:
	@mkdir -p $(check_dir)
	bank=$(BUILD)/$(BANK)/results
	top=$(BUILD)/$(TOP)/results
	bank_lefs='$($(BANK)_lefs)'
	top_lefs='$(top_lefs)'
	sed -f tests/cases/bank_pin_east.sed $$bank/3_place.def > $(check_dir)/pin_east.def
	awk -f tests/cases/bank_moved.awk $$top/3_place.def > $(check_dir)/bank_moved.def
	patch -s -p1 -r - -o - < tests/cases/bank_layer_m6.patch > $(check_dir)/layer_m6.mk
	run() {
	    CHECK_LEFS="$$2" CHECK_DEF=$$3 CHECK_CONFIG="$$4" CHECK_START_DEF=$$bank/2_floorplan.def \
	        $(check_floorplan) > $(check_dir)/$$1.log 2>&1
	}
	run good_bank "$$bank_lefs" $$bank/3_place.def '$(call flow_configs,$(BANK))' || true
	run good_top "$$top_lefs" $$top/3_place.def '$(call flow_configs,$(TOP))' || true
	passed=0
	failed=0
	expect() {
	    local name=$$1 good=$$2 check=$$3
	    shift 3
	    if run $$name "$$@"; then
	        echo "$$name: passed the check"
	        failed=$$((failed + 1))
	    elif grep "^FAIL  $$check " $(check_dir)/$$name.log && grep -q "^PASS  $$check " $(check_dir)/$$good.log; then
	        passed=$$((passed + 1))
	    else
	        echo "$$name: '$$check' does not tell it from $$good"
	        failed=$$((failed + 1))
	    fi
	}
	expect pin_east good_bank "signal pins west" "$$bank_lefs" $(check_dir)/pin_east.def '$(call flow_configs,$(BANK))'
	expect layer_m6 good_bank "MAX_ROUTING_LAYER" "$$bank_lefs" $$bank/3_place.def \
	    '$(filter-out flow/dir_bank/config.mk,$(call flow_configs,$(BANK))) $(check_dir)/layer_m6.mk'
	expect bank_moved good_top "pair 1" "$$top_lefs" $(check_dir)/bank_moved.def '$(call flow_configs,$(TOP))'
	echo "$$passed passed, $$failed failed"
	exit $$((failed > 0))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci tools-present

ci:
	THREADS=$(THREADS) bash scripts/ci.sh

tools-present:
	@$(call tools_present)

# ------------------------------------------------------------------------------
# Layout pictures of the floorplan note
# ------------------------------------------------------------------------------

.PHONY: picture

PICTURE_DIR  ?= doc
PICTURE_SIZE ?= 2000

# Debian's python3-pil serves the system's interpreter, which need not be the
# first python3 on the path.
PICTURE_PYTHON ?= /usr/bin/python3

picture_work := $(BUILD)/picture

# The bank's abstract is read from the build that is drawn.
picture_top_lefs = $(patsubst %/$(BANK).lef,$(abspath $(BUILD))/$(BANK)/views/$(BANK).lef,$(top_lefs))

# $(call layout_picture,LEVEL,LEFS,PNG) draws the routed layout of one level
# with its outlines.
define layout_picture
IMAGE_LEFS='$(2)' IMAGE_DEF=$(BUILD)/$(1)/results/6_final.def IMAGE_SIZE=$(PICTURE_SIZE) \
IMAGE_OUT=$(abspath $(picture_work))/$(1).png IMAGE_SHAPES=$(picture_work)/$(1).tsv \
QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
    flow/common/layout_picture.tcl > $(picture_work)/$(1).log 2>&1 \
    || { tail -n 20 $(picture_work)/$(1).log; exit 1; }
grep '^layout_picture.tcl:' $(picture_work)/$(1).log
$(PICTURE_PYTHON) flow/common/label_picture.py --layout $(picture_work)/$(1).png \
    --shapes $(picture_work)/$(1).tsv --out $(PICTURE_DIR)/$(3) | tee -a $(picture_work)/$(1).log
endef

# The top's and the bank's routed layouts, drawn for the floorplan note.
# The eight-bank top's picture is the README's.
picture_top_png_eight := layout.png
picture_top_png_four  := $(TOP)_layout.png

picture:
	@mkdir -p $(picture_work) $(PICTURE_DIR)
	$(call layout_picture,$(TOP),$(picture_top_lefs),$(picture_top_png_$(PRODUCT)))
	$(call layout_picture,$(BANK),$($(BANK)_lefs),$(BANK)_layout.png)

# ------------------------------------------------------------------------------
# Release, outside CI
# ------------------------------------------------------------------------------

# In a clean checkout of the release commit with an empty build folder:
# make signoff, the release runs of all six configurations and the hand-off
# of both products with its check, each once, with the release runs
# overlapping make signoff as memory allows (scripts/release.sh). Logs and
# the status of each step go to build/release.
.PHONY: release

release:
	bash scripts/release.sh

# ------------------------------------------------------------------------------
# Complete sign-off, outside CI
# ------------------------------------------------------------------------------

.PHONY: signoff

SIGNOFF_DIR := build/signoff

# Both products are built to GDS side by side, each level with its views
# and tables. The eight-bank product is signed off at both grades, 900 ps
# and 833 ps, and the derivative at 900 ps: first the three bank runs side
# by side, then the three top runs. The project's own checks then run on
# sign-off's extraction of each run. Every step runs, whatever an earlier
# one gave, and the target fails if any did. SIGNOFF_FLAGS=--record writes
# the six runs' figures to runs/signoff.csv.
SIGNOFF_THREADS ?= 5
SIGNOFF_FLAGS   ?=

signoff:
	@failed=()
	run() { local name=$$1; shift; echo "== $$name"; "$$@" || failed+=("$$name"); }
	# start CONFIG... starts those sign-off runs side by side; finish waits
	# for them and prints their verdicts.
	pids=()
	configs=()
	start() {
	    mkdir -p $(SIGNOFF_DIR)
	    for config in "$$@"; do
	        echo "== signoff_$$config"
	        signoff run signoff/$$config.toml --out $(SIGNOFF_DIR)/$$config -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	            > $(SIGNOFF_DIR)/$$config.log 2>&1 &
	        pids+=($$!)
	        configs+=($$config)
	    done
	}
	finish() {
	    local index
	    for index in "$${!pids[@]}"; do
	        wait $${pids[$$index]} || failed+=("signoff_$${configs[$$index]}")
	        grep -E '^(PASS|FAIL|ERROR|SIGNOFF) ' $(SIGNOFF_DIR)/$${configs[$$index]}.log
	    done
	    pids=()
	    configs=()
	}
	# The bank's runs compare files that the top's floorplan and the tables
	# write ([[rebuilt]]), so both levels and the tables come first.
	mkdir -p $(SIGNOFF_DIR)
	for product in eight four; do
	    { make ci-flow-bank PRODUCT=$$product && make ci-flow-top PRODUCT=$$product \
	        && make pin-tables spare-tables PRODUCT=$$product; } > $(SIGNOFF_DIR)/flows_$$product.log 2>&1 &
	    pids+=($$!)
	    configs+=($$product)
	done
	for index in "$${!pids[@]}"; do
	    echo "== flows_$${configs[$$index]}"
	    wait $${pids[$$index]} || { failed+=("flows_$${configs[$$index]}"); tail -n 30 $(SIGNOFF_DIR)/flows_$${configs[$$index]}.log; }
	done
	pids=()
	configs=()
	start dir_bank dir_bank_1200 dir_bank4
	finish
	start gerfalcon_ha gerfalcon_ha_1200 gerfalcon_ha4
	finish
	# Own checks of the eight-bank product at both grades
	extraction=(FLAT_TOP_NETLIST=$(SIGNOFF_DIR)/gerfalcon_ha/layout/final.v
	            'FLAT_TOP_SPEF=$(SIGNOFF_DIR)/gerfalcon_ha/parasitics/$$$$corner.spef')
	extraction_1200=(FLAT_TOP_NETLIST=$(SIGNOFF_DIR)/gerfalcon_ha_1200/layout/final.v
	                 'FLAT_TOP_SPEF=$(SIGNOFF_DIR)/gerfalcon_ha_1200/parasitics/$$$$corner.spef')
	eight=PRODUCT=eight
	run flat_timing        make flat-timing $$eight FLAT_GRADE=base "$${extraction[@]}"
	run budget_tables      make budget-tables $$eight FLAT_GRADE=base BUDGET_FLAT_ROOT=$(BUILD)/flat_checks BUDGET_RUN='make signoff'
	run flat_timing_1200   make flat-timing $$eight FLAT_GRADE=1200 "$${extraction_1200[@]}"
	run budget_tables_1200 make budget-tables $$eight FLAT_GRADE=1200 BUDGET_FLAT_ROOT=$(BUILD)/flat_checks BUDGET_RUN='make signoff'
	run port_clocks        make port-clocks $$eight "$${extraction[@]}"
	run vt_share           make vt-share $$eight FLAT_TOP_NETLIST=$(SIGNOFF_DIR)/gerfalcon_ha/layout/final.v
	run utilization        make utilization $$eight
	run reset_xprop        make sim-xprop $$eight
	run scan_shift_bank    make scan-sim-bank $$eight
	run scan_shift_top     make scan-sim-top $$eight
	run equivalence_bank   make equiv-bank $$eight
	run equivalence_top    make equiv-top $$eight
	# Own checks of the derivative at 900 ps
	extraction_four=(FLAT_TOP_NETLIST=$(SIGNOFF_DIR)/gerfalcon_ha4/layout/final.v
	                 'FLAT_TOP_SPEF=$(SIGNOFF_DIR)/gerfalcon_ha4/parasitics/$$$$corner.spef')
	four=PRODUCT=four
	run flat_timing_four   make flat-timing $$four FLAT_GRADE=base "$${extraction_four[@]}"
	run budget_tables_four make budget-tables $$four FLAT_GRADE=base BUDGET_FLAT_ROOT=$(BUILD)/flat_checks/gerfalcon_ha4 BUDGET_RUN='make signoff'
	run port_clocks_four   make port-clocks $$four "$${extraction_four[@]}"
	run vt_share_four      make vt-share $$four FLAT_TOP_NETLIST=$(SIGNOFF_DIR)/gerfalcon_ha4/layout/final.v
	run utilization_four   make utilization $$four
	run reset_xprop_four   make sim-xprop $$four
	run scan_shift_bank4   make scan-sim-bank $$four
	run scan_shift_top4    make scan-sim-top $$four
	run equivalence_bank4  make equiv-bank $$four
	run equivalence_top4   make equiv-top $$four
	# Path groups of every run, setup at SS and hold at FF
	for config in dir_bank dir_bank_1200 gerfalcon_ha gerfalcon_ha_1200; do
	    run paths_$$config make path-groups-signoff $$eight PATHS_RUN=$$config
	done
	for config in dir_bank4 gerfalcon_ha4; do
	    run paths_$$config make path-groups-signoff $$four PATHS_RUN=$$config
	done
	echo
	if (( $${#failed[@]} )); then echo "signoff: failed: $${failed[*]}"; exit 1; fi
	echo "signoff: every step passed"
