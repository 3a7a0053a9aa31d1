# release 1.2 grade (see mk/grade.mk): the stages of the base levels, run by
# the grade's own layout scripts, with the constraints read at CORE_PERIOD

# synthesis of the grade: block, sources, constraints, black boxes, macro views
define grade_synthesize
	@mkdir -p $(@D)/synth $(@D)/logs
	CORE_PERIOD=$(GRADE_PERIOD) SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" \
	SYNTH_CELL_LIBS="$(GRADE_CELL_LIBS)" SYNTH_MACRO_LIBS="$(5)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_OUT=$(@D)/synth SYNTH_NETLIST=$@ THREADS=$(THREADS) SIGNOFF_MODE=func \
	$(SYNTH) tools/synth.tcl > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/logs/1_synth.log
endef

GRADE_SLICE_RUN = SDC_FILE=$(SLICE_SDC) CORE_PERIOD=$(GRADE_PERIOD)
GRADE_TOP_RUN = SDC_FILE=$(TOP_SDC) CORE_PERIOD=$(GRADE_PERIOD) SLICE_BUILD=$(GRADE_SLICE)

# grade slice
$(GRADE_SLICE)/synth.stamp: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl FORCE
	$(call stamp,$(GRADE_CELL_LIBS) $(SRAM_LIBS) $(DONT_USE) $(GRADE_PERIOD))
$(GRADE_SLICE)/1_synth.v: $(GRADE_SLICE)/synth.stamp
	$(call grade_synthesize,rdh_slice,$(SLICE_RTL),$(SLICE_SDC),,$(SRAM_LIBS))

$(GRADE_SLICE)/floorplan.stamp: $(GRADE_SLICE)/1_synth.v $(SLICE_SDC) $(GRADE_SLICE_SETUP) \
    flow/rdh_slice_1200/floorplan.tcl flow/rdh_slice_1200/pdn.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_SLICE)/2_floorplan.odb: $(GRADE_SLICE)/floorplan.stamp
	$(call layout,rdh_slice_1200,floorplan,func,2_floorplan,$(GRADE_SLICE_RUN))

$(GRADE_SLICE)/place.stamp: $(GRADE_SLICE)/2_floorplan.odb $(SLICE_SDC) $(GRADE_SLICE_SETUP) flow/rdh_slice_1200/place.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_SLICE)/3_place.odb: $(GRADE_SLICE)/place.stamp
	$(call layout,rdh_slice_1200,place,func,3_place,$(GRADE_SLICE_RUN))
$(GRADE_SLICE)/3_place.def: $(GRADE_SLICE)/3_place.odb

$(GRADE_SLICE)/cts.stamp: $(GRADE_SLICE)/3_place.odb $(SLICE_SDC) $(GRADE_SLICE_SETUP) flow/rdh_slice_1200/cts.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_SLICE)/4_cts.odb: $(GRADE_SLICE)/cts.stamp
	$(call layout,rdh_slice_1200,cts,func,4_cts,$(GRADE_SLICE_RUN))

$(GRADE_SLICE)/repair.stamp: $(GRADE_SLICE)/4_cts.odb $(SLICE_SDC) $(GRADE_SLICE_SETUP) flow/rdh_slice_1200/repair.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_SLICE)/4_1_repair.odb: $(GRADE_SLICE)/repair.stamp
	$(call layout,rdh_slice_1200,repair,func,4_1_repair,$(GRADE_SLICE_RUN))
$(GRADE_SLICE)/4_1_repair.def: $(GRADE_SLICE)/4_1_repair.odb

$(GRADE_SLICE)/3_place.%.timing.rpt: $(GRADE_SLICE)/3_place.odb $(SLICE_SDC) flow/rdh_slice_1200/timing.tcl
	$(call layout,rdh_slice_1200,timing,$*,3_place.$*.timing,$(GRADE_SLICE_RUN) FLOW_STAGE=3_place)
$(GRADE_SLICE)/4_1_repair.%.timing.rpt: $(GRADE_SLICE)/4_1_repair.odb $(SLICE_SDC) flow/rdh_slice_1200/timing.tcl
	$(call layout,rdh_slice_1200,timing,$*,4_1_repair.$*.timing,$(GRADE_SLICE_RUN) FLOW_STAGE=4_1_repair)

$(GRADE_SLICE)/3_place.png: $(GRADE_SLICE)/3_place.def flow/picture.tcl
	$(call picture,rdh_slice,$(SLICE_LEFS),800)
$(GRADE_SLICE)/4_1_repair.png: $(GRADE_SLICE)/4_1_repair.def flow/picture.tcl
	$(call picture,rdh_slice,$(SLICE_LEFS),800)

$(GRADE_SLICE)/grt.stamp: $(GRADE_SLICE)/4_1_repair.odb $(SLICE_SDC) $(GRADE_SLICE_SETUP) flow/rdh_slice_1200/grt.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_SLICE)/5_1_grt.odb: $(GRADE_SLICE)/grt.stamp
	$(call layout,rdh_slice_1200,grt,func,5_1_grt,$(GRADE_SLICE_RUN))
	@if grep -q GRT-9010 $(GRADE_SLICE)/logs/5_1_grt.log; then grep -h GRT-9010 $(GRADE_SLICE)/logs/5_1_grt.log; exit 1; fi

$(GRADE_SLICE)/route.stamp: $(GRADE_SLICE)/5_1_grt.odb $(SLICE_SDC) $(GRADE_SLICE_SETUP) flow/rdh_slice_1200/route.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_SLICE)/5_2_route.odb: $(GRADE_SLICE)/route.stamp
	$(call layout,rdh_slice_1200,route,func,5_2_route,$(GRADE_SLICE_RUN))

$(GRADE_SLICE)/finish.stamp: $(GRADE_SLICE)/5_2_route.odb $(SLICE_SDC) $(GRADE_SLICE_SETUP) flow/rdh_slice_1200/finish.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_SLICE)/6_final.odb $(GRADE_SLICE)/6_final.def $(GRADE_SLICE)/6_final.v &: $(GRADE_SLICE)/finish.stamp
	$(call layout,rdh_slice_1200,finish,func,6_final,$(GRADE_SLICE_RUN))

$(GRADE_SLICE)/eco.stamp: $(GRADE_SLICE)/6_final.odb $(SLICE_SDC) $(GRADE_SLICE_SETUP) flow/grade/eco.tcl flow/rdh_slice_1200/eco.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_SLICE)/6_1_eco.odb $(GRADE_SLICE)/6_1_eco.def $(GRADE_SLICE)/6_1_eco.v &: $(GRADE_SLICE)/eco.stamp
	$(call layout,rdh_slice_1200,eco,func,6_1_eco,$(GRADE_SLICE_RUN))

$(GRADE_SLICE)/6_1_eco.gds: $(GRADE_SLICE)/6_1_eco.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ $(SLICE_LEFS) $(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) \
	  > $(GRADE_SLICE)/logs/6_1_eco.gds.log 2>&1 || { tail -5 $(GRADE_SLICE)/logs/6_1_eco.gds.log; exit 1; }
	@tail -1 $(GRADE_SLICE)/logs/6_1_eco.gds.log

$(GRADE_SLICE)/6_1_eco.png: $(GRADE_SLICE)/6_1_eco.def flow/picture.tcl
	$(call picture,rdh_slice,$(SLICE_LEFS),800)

# the grade slice's abstract and timing views, one session a corner
$(GRADE_SLICE)/views.stamp: $(GRADE_SLICE)/6_1_eco.odb $(SLICE_SDC) $(GRADE_SLICE_SETUP) flow/rdh_slice_1200/views.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_SLICE)/rdh_slice.lef $(GRADE_SLICE)/rdh_slice_SS.lib $(GRADE_SLICE)/rdh_slice_TT.lib $(GRADE_SLICE)/rdh_slice_FF.lib &: $(GRADE_SLICE)/views.stamp
	$(call layout,rdh_slice_1200,views,func,views_SS,$(GRADE_SLICE_RUN) SKIP_DRIVERS=1 FLOW_STAGE=6_1_eco VIEW_CORNER=slow)
	$(call layout,rdh_slice_1200,views,func,views_TT,$(GRADE_SLICE_RUN) SKIP_DRIVERS=1 FLOW_STAGE=6_1_eco VIEW_CORNER=typical)
	$(call layout,rdh_slice_1200,views,func,views_FF,$(GRADE_SLICE_RUN) SKIP_DRIVERS=1 FLOW_STAGE=6_1_eco VIEW_CORNER=fast)

# grade top
$(GRADE_TOP)/synth.stamp: $(GRADE_RTL) $(TOP_SDC) tools/synth.tcl FORCE
	$(call stamp,$(GRADE_CELL_LIBS) $(SRAM_LIBS) $(DONT_USE) $(GRADE_PERIOD))
$(GRADE_TOP)/1_synth.v: $(GRADE_TOP)/synth.stamp
	$(call grade_synthesize,rdh_top,$(GRADE_RTL),$(TOP_SDC),rdh_slice,)

$(GRADE_TOP)/floorplan.stamp: $(GRADE_TOP)/1_synth.v $(GRADE_SLICE)/rdh_slice.lef $(GRADE_SLICE)/rdh_slice_SS.lib $(TOP_SDC) \
    $(GRADE_TOP_SETUP) flow/rdh_top_1200/floorplan.tcl flow/rdh_top_1200/pdn.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_TOP)/2_floorplan.odb: $(GRADE_TOP)/floorplan.stamp
	$(call layout,rdh_top_1200,floorplan,func,2_floorplan,$(GRADE_TOP_RUN))

$(GRADE_TOP)/place.stamp: $(GRADE_TOP)/2_floorplan.odb $(TOP_SDC) $(GRADE_TOP_SETUP) flow/rdh_top_1200/place.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_TOP)/3_place.odb: $(GRADE_TOP)/place.stamp
	$(call layout,rdh_top_1200,place,func,3_place,$(GRADE_TOP_RUN))
$(GRADE_TOP)/3_place.def: $(GRADE_TOP)/3_place.odb

$(GRADE_TOP)/cts.stamp: $(GRADE_TOP)/3_place.odb $(TOP_SDC) $(GRADE_TOP_SETUP) flow/rdh_top_1200/cts.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_TOP)/4_cts.odb: $(GRADE_TOP)/cts.stamp
	$(call layout,rdh_top_1200,cts,func,4_cts,$(GRADE_TOP_RUN))

$(GRADE_TOP)/repair.stamp: $(GRADE_TOP)/4_cts.odb $(GRADE_SLICE)/rdh_slice_FF.lib $(TOP_SDC) $(GRADE_TOP_SETUP) flow/rdh_top_1200/repair.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_TOP)/4_1_repair.odb: $(GRADE_TOP)/repair.stamp
	$(call layout,rdh_top_1200,repair,func,4_1_repair,$(GRADE_TOP_RUN))
$(GRADE_TOP)/4_1_repair.def: $(GRADE_TOP)/4_1_repair.odb

$(GRADE_TOP)/3_place.%.timing.rpt: $(GRADE_TOP)/3_place.odb $(TOP_SDC) flow/rdh_top_1200/timing.tcl
	$(call layout,rdh_top_1200,timing,$*,3_place.$*.timing,$(GRADE_TOP_RUN) FLOW_STAGE=3_place)
$(GRADE_TOP)/4_1_repair.%.timing.rpt: $(GRADE_TOP)/4_1_repair.odb $(TOP_SDC) flow/rdh_top_1200/timing.tcl
	$(call layout,rdh_top_1200,timing,$*,4_1_repair.$*.timing,$(GRADE_TOP_RUN) FLOW_STAGE=4_1_repair)

$(GRADE_TOP)/3_place.png: $(GRADE_TOP)/3_place.def flow/picture.tcl
	$(call picture,rdh_top,$(SLICE_LEFS) $(GRADE_SLICE)/rdh_slice.lef,800)
$(GRADE_TOP)/4_1_repair.png: $(GRADE_TOP)/4_1_repair.def flow/picture.tcl
	$(call picture,rdh_top,$(SLICE_LEFS) $(GRADE_SLICE)/rdh_slice.lef,800,clk clock_*)

$(GRADE_TOP)/grt.stamp: $(GRADE_TOP)/4_1_repair.odb $(TOP_SDC) $(GRADE_TOP_SETUP) flow/rdh_top_1200/grt.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_TOP)/5_1_grt.odb: $(GRADE_TOP)/grt.stamp
	$(call layout,rdh_top_1200,grt,func,5_1_grt,$(GRADE_TOP_RUN))
	@if grep -q GRT-9010 $(GRADE_TOP)/logs/5_1_grt.log; then grep -h GRT-9010 $(GRADE_TOP)/logs/5_1_grt.log; exit 1; fi

$(GRADE_TOP)/route.stamp: $(GRADE_TOP)/5_1_grt.odb $(TOP_SDC) $(GRADE_TOP_SETUP) flow/rdh_top_1200/route.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_TOP)/5_2_route.odb: $(GRADE_TOP)/route.stamp
	$(call layout,rdh_top_1200,route,func,5_2_route,$(GRADE_TOP_RUN))

$(GRADE_TOP)/finish.stamp: $(GRADE_TOP)/5_2_route.odb $(TOP_SDC) $(GRADE_TOP_SETUP) flow/rdh_top_1200/finish.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_TOP)/6_final.odb $(GRADE_TOP)/6_final.def $(GRADE_TOP)/6_final.v &: $(GRADE_TOP)/finish.stamp
	$(call layout,rdh_top_1200,finish,func,6_final,$(GRADE_TOP_RUN))

$(GRADE_TOP)/eco.stamp: $(GRADE_TOP)/6_final.odb $(TOP_SDC) $(GRADE_TOP_SETUP) flow/grade/eco.tcl flow/rdh_top_1200/eco.tcl FORCE
	$(call stamp,$(GRADE_PERIOD))
$(GRADE_TOP)/6_1_eco.odb $(GRADE_TOP)/6_1_eco.def $(GRADE_TOP)/6_1_eco.v &: $(GRADE_TOP)/eco.stamp
	$(call layout,rdh_top_1200,eco,func,6_1_eco,$(GRADE_TOP_RUN))

$(GRADE_TOP)/6_1_eco.gds: $(GRADE_TOP)/6_1_eco.def $(GRADE_SLICE)/6_1_eco.gds flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ $(SLICE_LEFS) $(GRADE_SLICE)/rdh_slice.lef $(GRADE_SLICE)/6_1_eco.gds \
	  $(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) \
	  > $(GRADE_TOP)/logs/6_1_eco.gds.log 2>&1 || { tail -5 $(GRADE_TOP)/logs/6_1_eco.gds.log; exit 1; }
	@tail -1 $(GRADE_TOP)/logs/6_1_eco.gds.log

$(GRADE_TOP)/6_1_eco.png: $(GRADE_TOP)/6_1_eco.def flow/picture.tcl
	$(call picture,rdh_top,$(SLICE_LEFS) $(GRADE_SLICE)/rdh_slice.lef,800)
