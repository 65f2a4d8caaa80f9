# ------------------------------------------------------------------------------
# macro_views.mk   slow and fast Liberty views of the SRAM macros
# ------------------------------------------------------------------------------

# The views go to build/macros whatever BUILD names, because the bank's flow
# settings and the sign-off configurations read them there.
MACRO_VIEW_DIR := build/macros
macro_kit      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
macro_names    := fakeregfile_128x64 fakeram_256x64 fakeram7_256x32
macro_typical  := $(foreach name,$(macro_names),$(macro_kit)/$(name).lib)
macro_stamp    := $(MACRO_VIEW_DIR)/macro_views.stamp

# Corner ratios come from the kit's RVT buffers, SS, TT and FF in that order.
macro_buffers := $(foreach corner,SS TT FF,$(macro_kit)/asap7sc7p5t_INVBUF_RVT_$(corner)_nldm_220122.lib.gz)

MACRO_VIEW_FILES := $(foreach corner,slow fast,$(foreach name,$(macro_names),$(MACRO_VIEW_DIR)/$(corner)/$(name).lib))

# $(call macro_views,OUT_DIR,MACRO_LIBS,SS TT FF) writes OUT_DIR/slow and
# OUT_DIR/fast and prints the ratios.
macro_views = python3 scripts/macro_views.py --slow $(word 1,$(3)) --typical $(word 2,$(3)) \
    --fast $(word 3,$(3)) --out $(1) $(2)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

.PHONY: macro-views test-macro-views

# Every stage of the bank reads the views, and so do the timing runs on its
# layout.
synth-bank floorplan-bank path-groups path-groups-signoff flat-timing budget-flat port-clocks: macro-views

# Both products' flows ask for the views, and CI runs them side by side:
# the first make holds a lock while it writes them, and the other then finds
# them current.
macro-views:
	@mkdir -p $(MACRO_VIEW_DIR)
	exec {lock}> $(MACRO_VIEW_DIR)/macro_views.lock
	flock $$lock
	for view in $(MACRO_VIEW_FILES); do [[ -f $$view ]] || rm -f $(macro_stamp); done
	status=0
	$(STAGE) check $(macro_stamp) '$(macro_names)' scripts/macro_views.py $(macro_buffers) $(macro_typical) || status=$$?
	if [[ $$status == 0 ]]; then exit 0; elif [[ $$status != 1 ]]; then exit $$status; fi
	$(call macro_views,$(MACRO_VIEW_DIR),$(macro_typical),$(macro_buffers)) | tee $(MACRO_VIEW_DIR)/macro_views.log
	$(STAGE) done $(macro_stamp)

# ------------------------------------------------------------------------------
# Test
# ------------------------------------------------------------------------------

# The kit's files must give six views that the timer reads without a
# warning, and each damaged copy must stop the generator with its message.
macro_test := $(MACRO_VIEW_DIR)/test

test-macro-views:
	@rm -rf $(macro_test)
	mkdir -p $(macro_test)
	passed=0
	failed=0
	if $(call macro_views,$(macro_test)/good,$(macro_typical),$(macro_buffers)) > $(macro_test)/good.log 2>&1; then
	    printf 'read_liberty %s\n' $(macro_test)/good/*/*.lib > $(macro_test)/read.tcl
	    if sta -no_splash -exit $(macro_test)/read.tcl > $(macro_test)/read.log 2>&1 \
	        && ! grep -E '^(Warning|Error)' $(macro_test)/read.log \
	        && [[ $$(ls $(macro_test)/good/*/*.lib | wc -l) == 6 ]]; then
	        passed=$$((passed + 1))
	    else
	        echo "good: the timer does not read six views cleanly"
	        failed=$$((failed + 1))
	    fi
	else
	    echo "good: the kit's files fail"
	    tail -n 5 $(macro_test)/good.log
	    failed=$$((failed + 1))
	fi
	# expect NAME MESSAGE MACRO_LIBS BUFFERS: the generator must fail with MESSAGE
	expect() {
	    local name=$$1 message=$$2
	    if python3 scripts/macro_views.py --slow $${4%% *} --typical $$(echo $$4 | cut -d ' ' -f 2) \
	        --fast $${4##* } --out $(macro_test)/$$name $$3 > $(macro_test)/$$name.log 2>&1; then
	        echo "$$name: the damaged copy gave views"
	        failed=$$((failed + 1))
	    elif grep -F -- "$$message" $(macro_test)/$$name.log; then
	        passed=$$((passed + 1))
	    else
	        echo "$$name: failed without '$$message'"
	        tail -n 3 $(macro_test)/$$name.log
	        failed=$$((failed + 1))
	    fi
	}
	# damage NAME FILE: a copy of the kit's FILE through tests/cases/macro_views_NAME.sed
	damage() {
	    mkdir -p $(macro_test)/$$1.in
	    local copy=$(macro_test)/$$1.in/$$(basename $$2 .gz)
	    zcat -f $$2 | sed -f tests/cases/macro_views_$$1.sed > $$copy
	    if zcat -f $$2 | cmp -s - $$copy; then echo "$$1: the copy is not damaged"; exit 1; fi
	    echo $$copy
	}
	regfile=$(macro_kit)/fakeregfile_128x64.lib
	others='$(filter-out %/fakeregfile_128x64.lib,$(macro_typical))'
	buffers='$(macro_buffers)'
	for name in pulse_width recovery short_table; do
	    copy=$$(damage $$name $$regfile)
	    case $$name in
	    pulse_width) message="min_pulse_width_high in pin is not read" ;;
	    recovery)    message="timing type 'recovery_rising' is not read" ;;
	    short_table) message="has 3 values for axes of [2, 2]" ;;
	    esac
	    expect $$name "$$message" "$$copy $$others" "$$buffers"
	done
	copy=$$(damage no_buffer $(word 2,$(macro_buffers)))
	expect no_buffer "0 cells named BUFx4_ASAP7_75t_R" "$(macro_typical)" \
	    "$(word 1,$(macro_buffers)) $$copy $(word 3,$(macro_buffers))"
	echo "$$passed passed, $$failed failed"
	exit $$((failed > 0))
