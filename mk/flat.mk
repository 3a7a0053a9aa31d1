# flat timing of the whole hierarchy, in the open static timing analyzer
# inputs default to the sign-off command's views of each level
FLAT := $(BUILD)/flat
FLAT_THREADS ?= 2
FLAT_VIEWS ?= $(BUILD)/signoff
FLAT_TOP_NETLIST ?= $(FLAT_VIEWS)/rdh_top/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_VIEWS)/rdh_slice/layout/final.v
FLAT_TOP_PARASITICS ?= $(FLAT_VIEWS)/rdh_top/parasitics
FLAT_SLICE_PARASITICS ?= $(FLAT_VIEWS)/rdh_slice/parasitics
FLAT_STA := sta -no_splash -threads $(FLAT_THREADS) -exit
FLAT_SCRIPTS := flow/flat/load.tcl flow/flat/flat_timing.tcl flow/flat/clock_tree.tcl flow/flat/view_clock.tcl flow/flat/arrivals.tcl

# one session: script, mode, corner, output folder, further settings
define flat_session
	@mkdir -p $(4)
	FLAT_OUT=$(4) SIGNOFF_MODE=$(2) FLAT_CORNER=$(3) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(3).spef FLAT_SLICE_SPEF=$(FLAT_SLICE_PARASITICS)/$(3).spef $(5) \
	$(FLAT_STA) flow/flat/$(1).tcl > $(4)/$(1).log 2>&1; status=$$?; \
	grep -h "^FIGURE\|^CHECK" $(4)/$(1).log; \
	grep -q "^CHECK PASS" $(4)/$(1).log && exit $$status; \
	echo "$(1) $(2) $(3) failed, see $(4)/$(1).log"; exit 1
endef

# a session on a bad input must stop with the named fault
define flat_reject
	@mkdir -p $(FLAT)/bad/$(1)
	@echo "bad input $(1)"
	@FLAT_OUT=$(FLAT)/bad/$(1) SIGNOFF_MODE=func FLAT_CORNER=SS \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/SS.spef FLAT_SLICE_SPEF=$(FLAT_SLICE_PARASITICS)/SS.spef $(3) \
	$(FLAT_STA) flow/flat/$(2).tcl > $(FLAT)/bad/$(1)/$(2).log 2>&1; \
	if [ $$? -eq 0 ]; then echo "$(1): $(2) passed a bad input"; exit 1; fi; \
	grep -q "^CHECK FAIL $(4)" $(FLAT)/bad/$(1)/$(2).log || { echo "$(1): $(2) did not fail on '$(4)'"; tail -5 $(FLAT)/bad/$(1)/$(2).log; exit 1; }; \
	grep -h "^CHECK FAIL" $(FLAT)/bad/$(1)/$(2).log | head -3
endef

FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF

.PHONY: flat flat-timing flat-clock flat-clock-ff flat-bad $(FLAT_SESSIONS:%=flat-timing-%)

flat: flat-timing flat-clock
flat-timing: $(FLAT_SESSIONS:%=flat-timing-%)

$(FLAT_SESSIONS:%=flat-timing-%): flat-timing-%:
	$(call flat_session,flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT)/$*)

# the insertion and skew limits hold at the slow corner; in shift the
# clock gates are held open by scan_en, which the analyzer does not follow
# the slice's registers are also held within 10 ps of where the top's
# timing through the slice's view puts them
FLAT_SLICE_VIEW ?= $(SLICE)/rdh_slice_SS.lib
flat-clock:
	$(call flat_session,view_clock,func,SS,$(FLAT)/view,FLAT_SLICE_AS_VIEW=1 FLAT_SLICE_VIEW=$(FLAT_SLICE_VIEW))
	$(call flat_session,clock_tree,func,SS,$(FLAT)/clock,FLAT_VIEW_PREDICTION=$(FLAT)/view/view_prediction.txt)

# the same figures at the fast corner, for the chip's balancing; the limits
# are judged at the slow corner above
flat-clock-ff:
	$(call flat_session,view_clock,func,FF,$(FLAT)/view-FF,FLAT_SLICE_AS_VIEW=1 FLAT_SLICE_VIEW=$(SLICE)/rdh_slice_FF.lib)
	$(call flat_session,clock_tree,func,FF,$(FLAT)/clock-FF,FLAT_VIEW_PREDICTION=$(FLAT)/view-FF/view_prediction.txt)

CASES := tests/cases
flat-bad:
	$(call flat_reject,missing_file,flat_timing,FLAT_SLICE_SPEF=$(CASES)/flat_missing_file.spef,FLAT_SLICE_SPEF: no readable file)
	$(call flat_reject,slice_missing,flat_timing,FLAT_TOP_NETLIST=$(CASES)/flat_slice_missing/rdh_top.v,link: instance u_slice7 is missing)
	$(call flat_reject,wrong_design,flat_timing,FLAT_TOP_SPEF=$(CASES)/flat_wrong_design/rdh_top.spef,parasitics: .* is of design 'rdh_slice')
	$(call flat_reject,sparse_parasitics,flat_timing,FLAT_TOP_SPEF=$(CASES)/flat_sparse_parasitics/rdh_top.spef,parasitics: [0-9]* loaded drivers are not annotated)
	$(call flat_reject,unconstrained,flat_timing,FLAT_SDC=$(CASES)/flat_unconstrained/rdh_top.sdc,endpoints: [0-9]* unconstrained endpoints)
	$(call flat_reject,clock_skewed,clock_tree,FLAT_TOP_NETLIST=$(CASES)/flat_clock_skewed/rdh_top.v FLAT_TOP_SPEF=$(CASES)/flat_clock_skewed/rdh_top.spef FLAT_SDC=$(CASES)/flat_clock_skewed/rdh_top.sdc FLAT_UNANNOTATED_ALLOWED=100 FLAT_VIEW_PREDICTION=$(CASES)/flat_view_error/view_prediction.txt,clk skew across the hierarchy)
	$(call flat_reject,view_error,clock_tree,FLAT_VIEW_PREDICTION=$(CASES)/flat_view_error/view_prediction.txt,u_slice0 registers .* off the view's prediction)
	$(call flat_reject,view_unparsed,clock_tree,FLAT_VIEW_PREDICTION=$(CASES)/flat_view_unparsed/view_prediction.txt,view prediction: unparsed line)
	$(call flat_reject,view_missing,clock_tree,FLAT_VIEW_PREDICTION=$(CASES)/flat_view_missing.txt,FLAT_VIEW_PREDICTION: no readable file)
	@echo "flat-bad: every bad input was rejected"

# mean clock arrivals by group at each corner that sign-off times, once in
# the flat netlist and once with the slices as their timing views
FLAT_ARRIVAL_CORNERS := SS TT FF
.PHONY: flat-arrivals $(FLAT_ARRIVAL_CORNERS:%=flat-arrivals-%)
flat-arrivals: $(FLAT_ARRIVAL_CORNERS:%=flat-arrivals-%)
$(FLAT_ARRIVAL_CORNERS:%=flat-arrivals-%): flat-arrivals-%:
	$(call flat_session,arrivals,func,$*,$(FLAT)/arrivals-$*)
	$(call flat_session,arrivals,func,$*,$(FLAT)/arrivals-view-$*,FLAT_SLICE_AS_VIEW=1 FLAT_SLICE_VIEW=$(dir $(FLAT_SLICE_VIEW))rdh_slice_$*.lib)
