# functional ECO 1 (see mk/eco.mk): the patched RTL is synthesized for the
# equivalence checks, and the ECO itself is a script on the routed top of
# release 1.0.1, whose database stays as it is
$(ECO1)/synth.stamp: $(ECO1_RTL) $(TOP_SDC) tools/synth.tcl FORCE
	$(call stamp,$(CELL_LIBS) $(SRAM_LIBS) $(DONT_USE))
$(ECO1)/1_synth.v: $(ECO1)/synth.stamp
	$(call synthesize,rdh_top,$(ECO1_RTL),$(TOP_SDC),rdh_slice,)

$(ECO1)/eco.stamp: $(TOP)/6_final.odb $(SLICE)/rdh_slice.lef $(SLICE)/rdh_slice_SS.lib $(SLICE)/rdh_slice_FF.lib \
    $(TOP_SDC) $(TOP_SETUP) flow/rdh_top/eco1.tcl FORCE
	$(call stamp)
$(ECO1)/6_final.odb $(ECO1)/6_final.def $(ECO1)/6_final.v &: $(ECO1)/eco.stamp
	@mkdir -p $(ECO1)/logs
	FLOW_BUILD=$(ECO1) ECO_START=$(TOP)/6_final.odb SLICE_BUILD=$(SLICE) SDC_FILE=$(TOP_SDC) SIGNOFF_MODE=func \
	$(PNR) flow/rdh_top/eco1.tcl > $(ECO1)/logs/6_final.log 2>&1 \
	  || { grep -h "ERROR\|Error" $(ECO1)/logs/6_final.log | head -40; tail -5 $(ECO1)/logs/6_final.log; exit 1; }
	@tail -1 $(ECO1)/6_final.changes.rpt

$(ECO1)/6_final.gds: $(ECO1)/6_final.def $(SLICE)/6_1_eco.gds flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ $(SLICE_LEFS) $(SLICE)/rdh_slice.lef $(SLICE)/6_1_eco.gds \
	  $(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) \
	  > $(ECO1)/logs/6_final.gds.log 2>&1 || { tail -5 $(ECO1)/logs/6_final.gds.log; exit 1; }
	@tail -1 $(ECO1)/logs/6_final.gds.log

$(ECO1)/6_final.png: $(ECO1)/6_final.def flow/picture.tcl
	$(call picture,rdh_top,$(SLICE_LEFS) $(SLICE)/rdh_slice.lef,800)
