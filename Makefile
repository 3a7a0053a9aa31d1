BUILD := build
THREADS ?= 4
PLATFORM := $(FLOW_HOME)/platforms/asap7

SLICE := $(BUILD)/rdh_slice
TOP := $(BUILD)/rdh_top

# sources
# the slice reads its own units, the wrappers and any package; the top reads
# everything and keeps rdh_slice as a black box
SLICE_UNITS := rdh_slice% rdh_slab% rdh_peak_decoder% rdh_residue_matcher% rdh_candidate_list% \
  rdh_cluster_suppressor% rdh_sram_% rdh_clock_gate% rdh_sync% %_pkg
SLICE_RTL := $(filter $(SLICE_UNITS:%=rtl/%.sv),$(sort $(wildcard rtl/*.sv)))
TOP_RTL := $(sort $(wildcard rtl/*.sv))
SLICE_SDC := constraints/rdh_slice.sdc
TOP_SDC := constraints/rdh_top.sdc

# layout scripts
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
# the slice builds no clock structure of its own
SLICE_SETUP := flow/rdh_slice/setup.tcl $(filter-out flow/lib/clock.tcl,$(FLOW_LIB))
TOP_SETUP := flow/rdh_top/setup.tcl $(FLOW_LIB)

# libraries
# slow corner, LVT and RVT; the SRAMs have a typical view only
CELL_VTS := LVT RVT
CELL_LIBS := $(foreach vt,$(CELL_VTS), \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIBS := $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM)/lib/NLDM/fakeram_256x64.lib

# cells kept out of synthesis
# the kit's narrow cells crowd the pins; flops without a scan twin, latches
# and clock gates other than the instantiated ones are barred
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* ICG* DHL* DLL*

.PHONY: all slice slice-grt slice-route slice-final top-grt top-route top-final slice-synth slice-floorplan slice-place slice-timing slice-cts slice-repair slice-views \
  top top-synth top-floorplan top-place top-timing top-cts top-repair ci-flow equivalence-slice check-floorplan check-floorplan-bad ci clean-slice clean-top

all: slice top

slice: slice-repair slice-timing slice-final slice-views
slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place: $(SLICE)/3_place.odb
slice-timing: $(SLICE)/3_place.func.timing.rpt $(SLICE)/3_place.shift.timing.rpt $(SLICE)/3_place.png
slice-cts: $(SLICE)/4_cts.odb
slice-views: $(SLICE)/rdh_slice.lef
slice-repair: $(SLICE)/4_1_repair.func.timing.rpt $(SLICE)/4_1_repair.shift.timing.rpt $(SLICE)/4_1_repair.png
slice-grt: $(SLICE)/5_1_grt.odb
slice-route: $(SLICE)/5_2_route.odb
slice-final: $(SLICE)/6_1_eco.gds $(SLICE)/6_1_eco.png

top: top-repair top-timing top-final
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-timing: $(TOP)/3_place.func.timing.rpt $(TOP)/3_place.shift.timing.rpt $(TOP)/3_place.png
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/6_final.gds $(TOP)/6_final.png
top-repair: $(TOP)/4_1_repair.func.timing.rpt $(TOP)/4_1_repair.shift.timing.rpt $(TOP)/4_1_repair.png

# continuous integration
# the slice through placement, which stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply
ci-flow: slice-place
equivalence-slice: $(SLICE)/equivalence/pass

# floorplan and scan targets on the CI flow's placement, and the same check
# on inputs that break every target, which it must reject
check-floorplan: $(SLICE)/3_place.odb
	python3 scripts/check_floorplan.py --level slice --def $(SLICE)/3_place.def --settings flow/rdh_slice/floorplan.tcl

check-floorplan-bad:
	python3 scripts/check_floorplan.py --level slice --expect-failure \
	  --def tests/cases/floorplan_bad/rdh_slice.def --settings tests/cases/floorplan_bad/settings.mk
	python3 scripts/check_floorplan.py --level top --expect-failure \
	  --def tests/cases/floorplan_bad_top/rdh_top.def --settings tests/cases/floorplan_bad_top/floorplan.tcl \
	  --lef tests/cases/floorplan_bad_top/rdh_slice.lef

ci:
	scripts/ci.sh

clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)

include tools/flow.mk
-include tools/sim.mk
-include tools/scan.mk
include tools/equivalence_top.mk
include mk/checks.mk
include mk/flat.mk
include mk/signoff.mk
include mk/handoff.mk
include tools/handoff.mk
include mk/eco.mk
include tools/eco.mk
include mk/grade.mk
include tools/grade.mk
