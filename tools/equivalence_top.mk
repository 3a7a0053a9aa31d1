EQUIV_TOP_DIR ?= $(TOP)/equivalence
EQUIV_TOP_NETLIST ?= $(TOP)/1_synth.v
EQUIV_TOP_STAGES ?= $(TOP)/synth/stages
EQUIV_TOP_BAD ?= $(TOP)/equivalence_bad
# the grade proves its own netlist against its own RTL with its libraries
EQUIV_TOP_RTL ?= $(TOP_RTL)
EQUIV_TOP_LIBS ?= $(CELL_LIBS)

.PHONY: equivalence-top equivalence-top-bad

# equivalence of the synthesized top with its RTL at every output and slice pin.
# The sign-off netlist comparison holds the routed netlist to this one register by
# register, which covers the trailer sums in u_merger.select_data that the RTL
# comparison leaves to random runs.
equivalence-top: $(EQUIV_TOP_NETLIST) tools/hooks/eqcheck_top.sh
	THREADS=$(THREADS) SYNTH="$(SYNTH)" EQCHECK="$(EQCHECK)" CELL_LIBS="$(EQUIV_TOP_LIBS)" \
	tools/hooks/eqcheck_top.sh $(abspath $(EQUIV_TOP_DIR)) $(abspath $(EQUIV_TOP_NETLIST)) \
	  $(abspath $(EQUIV_TOP_STAGES)) "$(EQUIV_TOP_RTL)"

# the same proof on a netlist with an inverter of the order sum's adder tree
# turned into a buffer; it must end not equivalent and point at that cell.
# The patch names cells of one synthesis run, so a new netlist needs a new patch.
equivalence-top-bad: $(EQUIV_TOP_NETLIST)
	@rm -rf $(EQUIV_TOP_BAD)
	@mkdir -p $(EQUIV_TOP_BAD)
	patch -s --fuzz=0 -o - $(EQUIV_TOP_NETLIST) tests/cases/equivalence_top_bad/1_synth.patch > $(EQUIV_TOP_BAD)/1_synth.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equivalence-top EQUIV_TOP_DIR=$(EQUIV_TOP_BAD)/run \
	  EQUIV_TOP_NETLIST=$(EQUIV_TOP_BAD)/1_synth.v > $(EQUIV_TOP_BAD)/make.log 2>&1
	@grep -h 'Verdict' $(EQUIV_TOP_BAD)/run/run.log
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_TOP_BAD)/run/run.log
	@grep -m 1 'suspect: _25247_' $(EQUIV_TOP_BAD)/run/run.log
	@echo "equivalence-top-bad: the changed cell in the cone of u_merger.select_data was rejected"
