# hand-off sessions of the router

# one session: level, script, log name, further settings
define handoff_session
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/$(1)
	HANDOFF_DESIGN=$(1) HANDOFF_FLOW=$(HANDOFF_FLOW_$(1)) HANDOFF_DATABASE=$(HANDOFF_DATABASE_$(1)) HANDOFF_OUT=$(HANDOFF)/$(1) \
	SLICE_BUILD=$(HANDOFF)/rdh_slice SDC_FILE=constraints/$(1).sdc $(4) \
	$(PNR) flow/handoff/$(2).tcl > $(HANDOFF)/logs/$(3).log 2>&1 \
	  || { grep -h "ERROR\|Error" $(HANDOFF)/logs/$(3).log | head -20; tail -5 $(HANDOFF)/logs/$(3).log; exit 1; }
endef

# the top's abstract and timing views, one session a corner, from constraints
# without the port drivers; the slice's are the flow's own (slice-views)
handoff-views:
	$(call handoff_session,rdh_top,views,rdh_top_views_SS,SIGNOFF_MODE=func SKIP_DRIVERS=1 VIEW_CORNER=slow \
	  HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef)
	$(call handoff_session,rdh_top,views,rdh_top_views_TT,SIGNOFF_MODE=func SKIP_DRIVERS=1 VIEW_CORNER=typical \
	  HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/TT.spef)
	$(call handoff_session,rdh_top,views,rdh_top_views_FF,SIGNOFF_MODE=func SKIP_DRIVERS=1 VIEW_CORNER=fast \
	  HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/FF.spef)
	python3 scripts/handoff.py pins --lef $(HANDOFF)/rdh_top/rdh_top.lef

# constraints of each mode as the timing tool writes them, drivers included
handoff-sdc:
	$(call handoff_session,rdh_slice,sdc,rdh_slice_sdc_func,SIGNOFF_MODE=func HANDOFF_SPEF=$(HANDOFF_SLICE_SIGNOFF)/parasitics/SS.spef)
	$(call handoff_session,rdh_slice,sdc,rdh_slice_sdc_shift,SIGNOFF_MODE=shift HANDOFF_SPEF=$(HANDOFF_SLICE_SIGNOFF)/parasitics/SS.spef)
	$(call handoff_session,rdh_top,sdc,rdh_top_sdc_func,SIGNOFF_MODE=func HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef)
	$(call handoff_session,rdh_top,sdc,rdh_top_sdc_shift,SIGNOFF_MODE=shift HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef)

# the top's abstract and slow view placed as one instance in an empty chip
handoff-readback-place:
	@mkdir -p $(HANDOFF)/readback
	HANDOFF_DIR=$(HANDOFF)/rdh_top HANDOFF_OUT=$(HANDOFF)/readback \
	$(PNR) flow/handoff/readback_place.tcl > $(HANDOFF)/readback/place.log 2>&1 \
	  || { grep -h "ERROR\|Error\|CHECK" $(HANDOFF)/readback/place.log | head -20; tail -5 $(HANDOFF)/readback/place.log; exit 1; }
	grep -h "^FIGURE\|^CHECK" $(HANDOFF)/readback/place.log

# an abstract with a pin that its timing view lacks must be rejected
handoff-readback-place-bad:
	@mkdir -p $(BUILD)/handoff-bad/place
	! HANDOFF_DIR=tests/cases/handoff_place_bad HANDOFF_OUT=$(BUILD)/handoff-bad/place \
	  $(PNR) flow/handoff/readback_place.tcl > $(BUILD)/handoff-bad/place/place.log 2>&1
	grep "^CHECK FAIL pins of one view only: m_axis_tvalid$$" $(BUILD)/handoff-bad/place/place.log
