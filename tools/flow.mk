SYNTH := gatesyn
PNR := laypnr -no_splash -threads $(THREADS) -exit
PICTURE := openroad -no_splash -gui -exit
EQCHECK := eqcheck

FORCE:

# content stamps
# a stamp holds the hash of a stage's inputs and settings and is rewritten
# only when that changes, so a stage reruns on new content, never on a date
define stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# synthesis: block, sources, constraints, black boxes, macro views
define synthesize
	@mkdir -p $(@D)/synth $(@D)/logs
	SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(5)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_OUT=$(@D)/synth SYNTH_NETLIST=$@ THREADS=$(THREADS) SIGNOFF_MODE=func \
	$(SYNTH) tools/synth.tcl > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/logs/1_synth.log
endef

# layout step: block, script, mode, log name, further settings
define layout
	FLOW_BUILD=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/1_synth.v SDC_FILE=constraints/$(1).sdc \
	SIGNOFF_MODE=$(3) $(5) $(PNR) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(4).log 2>&1 \
	  || { grep -h "CHECK FAILED\|ERROR" $(BUILD)/$(1)/logs/$(4).log | head -40; tail -5 $(BUILD)/$(1)/logs/$(4).log; exit 1; }
endef

# layout picture from the stage's DEF: block, LEF files, width in pixels,
# nets drawn over the cells
define picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(2)" PICTURE_WIDTH=$(3) PICTURE_NETS="$(4)" \
	$(PICTURE) flow/picture.tcl > $(@D)/logs/$(notdir $@).log 2>&1 || { tail -5 $(@D)/logs/$(notdir $@).log; exit 1; }
endef

SLICE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM)/lef/fakeram7_64x256.lef $(PLATFORM)/lef/fakeram_256x64.lef

# slice
$(SLICE)/synth.stamp: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl FORCE
	$(call stamp,$(CELL_LIBS) $(SRAM_LIBS) $(DONT_USE))
$(SLICE)/1_synth.v: $(SLICE)/synth.stamp
	$(call synthesize,rdh_slice,$(SLICE_RTL),$(SLICE_SDC),,$(SRAM_LIBS))

$(SLICE)/floorplan.stamp: $(SLICE)/1_synth.v $(SLICE_SDC) $(SLICE_SETUP) flow/rdh_slice/floorplan.tcl flow/rdh_slice/pdn.tcl FORCE
	$(call stamp)
$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.stamp
	$(call layout,rdh_slice,floorplan,func,2_floorplan)

$(SLICE)/place.stamp: $(SLICE)/2_floorplan.odb $(SLICE_SDC) $(SLICE_SETUP) flow/rdh_slice/place.tcl FORCE
	$(call stamp)
$(SLICE)/3_place.odb: $(SLICE)/place.stamp
	$(call layout,rdh_slice,place,func,3_place)

$(SLICE)/3_place.%.timing.rpt: $(SLICE)/3_place.odb $(SLICE_SDC) flow/rdh_slice/timing.tcl
	$(call layout,rdh_slice,timing,$*,3_place.$*.timing,FLOW_STAGE=3_place)

$(SLICE)/3_place.png: $(SLICE)/3_place.def flow/picture.tcl
	$(call picture,rdh_slice,$(SLICE_LEFS),800)
$(SLICE)/3_place.def: $(SLICE)/3_place.odb

$(SLICE)/cts.stamp: $(SLICE)/3_place.odb $(SLICE_SDC) $(SLICE_SETUP) flow/rdh_slice/cts.tcl FORCE
	$(call stamp)
$(SLICE)/4_cts.odb: $(SLICE)/cts.stamp
	$(call layout,rdh_slice,cts,func,4_cts)

$(SLICE)/repair.stamp: $(SLICE)/4_cts.odb $(SLICE_SDC) $(SLICE_SETUP) flow/rdh_slice/repair.tcl FORCE
	$(call stamp)
$(SLICE)/4_1_repair.odb: $(SLICE)/repair.stamp
	$(call layout,rdh_slice,repair,func,4_1_repair)

$(SLICE)/4_1_repair.%.timing.rpt: $(SLICE)/4_1_repair.odb $(SLICE_SDC) flow/rdh_slice/timing.tcl
	$(call layout,rdh_slice,timing,$*,4_1_repair.$*.timing,FLOW_STAGE=4_1_repair)

$(SLICE)/4_1_repair.png: $(SLICE)/4_1_repair.def flow/picture.tcl
	$(call picture,rdh_slice,$(SLICE_LEFS),800)
$(SLICE)/4_1_repair.def: $(SLICE)/4_1_repair.odb

# the slice's abstract and timing views for the top, from the routed and
# extracted slice and constraints without the port drivers, one session a
# corner
$(SLICE)/views.stamp: $(SLICE)/6_1_eco.odb $(SLICE_SDC) $(SLICE_SETUP) flow/rdh_slice/views.tcl FORCE
	$(call stamp)
$(SLICE)/rdh_slice.lef $(SLICE)/rdh_slice_SS.lib $(SLICE)/rdh_slice_TT.lib $(SLICE)/rdh_slice_FF.lib &: $(SLICE)/views.stamp
	$(call layout,rdh_slice,views,func,views_SS,SKIP_DRIVERS=1 FLOW_STAGE=6_1_eco VIEW_CORNER=slow)
	$(call layout,rdh_slice,views,func,views_TT,SKIP_DRIVERS=1 FLOW_STAGE=6_1_eco VIEW_CORNER=typical)
	$(call layout,rdh_slice,views,func,views_FF,SKIP_DRIVERS=1 FLOW_STAGE=6_1_eco VIEW_CORNER=fast)

# equivalence with the RTL of the slice as the CI flow leaves it: stitched
# and globally placed, before the repairs that rebuild logic
$(SLICE)/equivalence/pass: $(SLICE)/3_place.odb tools/hooks/eqcheck.sh
	THREADS=$(THREADS) SYNTH="$(SYNTH)" EQCHECK="$(EQCHECK)" CELL_LIBS="$(CELL_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" \
	tools/hooks/eqcheck.sh rdh_slice $(realpath $(SLICE)) $(realpath $(SLICE))/3_1_global.v "$(SLICE_RTL)"
	touch $@

# top
$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl FORCE
	$(call stamp,$(CELL_LIBS) $(SRAM_LIBS) $(DONT_USE))
$(TOP)/1_synth.v: $(TOP)/synth.stamp
	$(call synthesize,rdh_top,$(TOP_RTL),$(TOP_SDC),rdh_slice,)

$(TOP)/floorplan.stamp: $(TOP)/1_synth.v $(SLICE)/rdh_slice.lef $(SLICE)/rdh_slice_SS.lib $(TOP_SDC) $(TOP_SETUP) \
    flow/rdh_top/floorplan.tcl flow/rdh_top/pdn.tcl FORCE
	$(call stamp)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout,rdh_top,floorplan,func,2_floorplan,SLICE_BUILD=$(SLICE))

$(TOP)/place.stamp: $(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_SETUP) flow/rdh_top/place.tcl FORCE
	$(call stamp)
$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call layout,rdh_top,place,func,3_place,SLICE_BUILD=$(SLICE))

$(TOP)/3_place.%.timing.rpt: $(TOP)/3_place.odb $(TOP_SDC) flow/rdh_top/timing.tcl
	$(call layout,rdh_top,timing,$*,3_place.$*.timing,SLICE_BUILD=$(SLICE) FLOW_STAGE=3_place)

$(TOP)/3_place.png: $(TOP)/3_place.def flow/picture.tcl
	$(call picture,rdh_top,$(SLICE_LEFS) $(SLICE)/rdh_slice.lef,800)
$(TOP)/3_place.def: $(TOP)/3_place.odb

$(TOP)/cts.stamp: $(TOP)/3_place.odb $(TOP_SDC) $(TOP_SETUP) flow/rdh_top/cts.tcl FORCE
	$(call stamp)
$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	$(call layout,rdh_top,cts,func,4_cts,SLICE_BUILD=$(SLICE))

$(TOP)/repair.stamp: $(TOP)/4_cts.odb $(SLICE)/rdh_slice_FF.lib $(TOP_SDC) $(TOP_SETUP) flow/rdh_top/repair.tcl FORCE
	$(call stamp)
$(TOP)/4_1_repair.odb: $(TOP)/repair.stamp
	$(call layout,rdh_top,repair,func,4_1_repair,SLICE_BUILD=$(SLICE))

$(TOP)/4_1_repair.%.timing.rpt: $(TOP)/4_1_repair.odb $(TOP_SDC) flow/rdh_top/timing.tcl
	$(call layout,rdh_top,timing,$*,4_1_repair.$*.timing,SLICE_BUILD=$(SLICE) FLOW_STAGE=4_1_repair)

$(TOP)/4_1_repair.png: $(TOP)/4_1_repair.def flow/picture.tcl
	$(call picture,rdh_top,$(SLICE_LEFS) $(SLICE)/rdh_slice.lef,800,clk clock_*)
$(TOP)/4_1_repair.def: $(TOP)/4_1_repair.odb

# slice routing: global route, then detailed route, which the make target
# starts only after a global route without overflow
$(SLICE)/grt.stamp: $(SLICE)/4_1_repair.odb $(SLICE_SDC) $(SLICE_SETUP) flow/rdh_slice/grt.tcl FORCE
	$(call stamp)
$(SLICE)/5_1_grt.odb: $(SLICE)/grt.stamp
	$(call layout,rdh_slice,grt,func,5_1_grt)
	@if grep -q GRT-9010 $(SLICE)/logs/5_1_grt.log; then grep -h GRT-9010 $(SLICE)/logs/5_1_grt.log; exit 1; fi

$(SLICE)/route.stamp: $(SLICE)/5_1_grt.odb $(SLICE_SDC) $(SLICE_SETUP) flow/rdh_slice/route.tcl FORCE
	$(call stamp)
$(SLICE)/5_2_route.odb: $(SLICE)/route.stamp
	$(call layout,rdh_slice,route,func,5_2_route)

$(SLICE)/finish.stamp: $(SLICE)/5_2_route.odb $(SLICE_SDC) $(SLICE_SETUP) flow/rdh_slice/finish.tcl FORCE
	$(call stamp)
$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v &: $(SLICE)/finish.stamp
	$(call layout,rdh_slice,finish,func,6_final)

# the last hold misses are mended by an ECO on the routed slice
$(SLICE)/eco.stamp: $(SLICE)/6_final.odb $(SLICE_SDC) $(SLICE_SETUP) flow/rdh_slice/eco.tcl flow/grade/eco.tcl FORCE
	$(call stamp)
$(SLICE)/6_1_eco.odb $(SLICE)/6_1_eco.def $(SLICE)/6_1_eco.v &: $(SLICE)/eco.stamp
	$(call layout,rdh_slice,eco,func,6_1_eco)

# stream: the cells keep their library layouts as instances; the SRAMs have
# none and stay black boxes
$(SLICE)/6_1_eco.gds: $(SLICE)/6_1_eco.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ $(SLICE_LEFS) $(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) \
	  > $(SLICE)/logs/6_1_eco.gds.log 2>&1 || { tail -5 $(SLICE)/logs/6_1_eco.gds.log; exit 1; }
	@tail -1 $(SLICE)/logs/6_1_eco.gds.log

$(SLICE)/6_1_eco.png: $(SLICE)/6_1_eco.def flow/picture.tcl
	$(call picture,rdh_slice,$(SLICE_LEFS),800)

# top routing, fill and stream; the slices' layouts go into the stream as
# instances of the slice's own GDS
$(TOP)/grt.stamp: $(TOP)/4_1_repair.odb $(TOP_SDC) $(TOP_SETUP) flow/rdh_top/grt.tcl FORCE
	$(call stamp)
$(TOP)/5_1_grt.odb: $(TOP)/grt.stamp
	$(call layout,rdh_top,grt,func,5_1_grt,SLICE_BUILD=$(SLICE))
	@if grep -q GRT-9010 $(TOP)/logs/5_1_grt.log; then grep -h GRT-9010 $(TOP)/logs/5_1_grt.log; exit 1; fi

$(TOP)/route.stamp: $(TOP)/5_1_grt.odb $(TOP_SDC) $(TOP_SETUP) flow/rdh_top/route.tcl FORCE
	$(call stamp)
$(TOP)/5_2_route.odb: $(TOP)/route.stamp
	$(call layout,rdh_top,route,func,5_2_route,SLICE_BUILD=$(SLICE))

$(TOP)/hold.stamp: $(TOP)/5_2_route.odb $(TOP_SDC) $(TOP_SETUP) flow/rdh_top/hold.tcl flow/grade/eco.tcl FORCE
	$(call stamp)
$(TOP)/5_3_hold.odb: $(TOP)/hold.stamp
	$(call layout,rdh_top,hold,func,5_3_hold,SLICE_BUILD=$(SLICE))

$(TOP)/finish.stamp: $(TOP)/5_3_hold.odb $(TOP_SDC) $(TOP_SETUP) flow/rdh_top/finish.tcl FORCE
	$(call stamp)
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(TOP)/finish.stamp
	$(call layout,rdh_top,finish,func,6_final,SLICE_BUILD=$(SLICE))

$(TOP)/6_final.gds: $(TOP)/6_final.def $(SLICE)/6_1_eco.gds flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ $(SLICE_LEFS) $(SLICE)/rdh_slice.lef $(SLICE)/6_1_eco.gds \
	  $(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) \
	  > $(TOP)/logs/6_final.gds.log 2>&1 || { tail -5 $(TOP)/logs/6_final.gds.log; exit 1; }
	@tail -1 $(TOP)/logs/6_final.gds.log

$(TOP)/6_final.png: $(TOP)/6_final.def flow/picture.tcl
	$(call picture,rdh_top,$(SLICE_LEFS) $(SLICE)/rdh_slice.lef,800)
