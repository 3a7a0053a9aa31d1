Flat timing of the hierarchy
============================

``make flat`` times the top's final netlist with the routed slice's
netlist linked under all eight instances, each with its own copy of the
slice's parasitics (``read_spef -path``), in the open static timing
analyzer. It reads the netlists and parasitics that sign-off wrote for each
level, applies the top's constraints of the mode with derates and common
path pessimism removal, and fails on an unconstrained endpoint, an
unannotated driver with a load, a parasitics file of another design or a
negative slack. ``make flat-clock`` measures insertion from the clock edge
at the ``clk`` port, with the port's driving cell, to every flop and SRAM
clock pin, and skew with the shared path's pessimism removed. ``make
flat-bad`` shows each of the six bad inputs in ``tests/cases/flat_*``
rejected (a missing file, a missing slice, parasitics of the wrong design,
sparse parasitics, an unconstrained endpoint, a skewed clock tree).

First run
---------

Run ``flat-first`` timed the views of ``top-signoff-second`` (commit
``d514ef7``) with those of ``slice-signoff-drc``. Shift at SS and FF and
func at FF passed; func at SS failed by 24.7 ps, from ``m_axis_tready`` to
the merger's port register. The clock tree failed across the hierarchy:

=====================================  ==================  ==================
Figure                                 Limit               Result
=====================================  ==================  ==================
insertion, all clk sinks               600 ps              416 to 574 ps
skew in each slice                     80 ps               48.6 ps
skew across the hierarchy              100 ps              136.7 ps
=====================================  ==================  ==================

The slices' registers stood about 50 ps after the top's. The top's tree
had balanced each slice pin to the slice's tree as its timing view gives
it (101 ps on average), and flat timing found the tree longer, since the
view counts the clock pin's load without the slice's wire to its root
buffer and gives the tree at an ideal edge. The same offset moved the
mean clock arrival that flat timing takes for the port budgets, which cost
the ``m_axis_tready`` path its margin. The top's clock script now adds the
50 ps to the view's tree, which leaves one delay buffer ahead of each
column's slice driver instead of three.

Second run
----------

Run ``flat-second`` timed the views of commit ``5c7ba55`` (the
``--only`` sign-off run before ``top-signoff-third``, same layout) with
those of ``slice-signoff-pass``. 1,151 drivers without a load have no
parasitics and are not counted; every loaded driver is annotated.

=====================================  ==================  ==================
Figure                                 Limit               Result
=====================================  ==================  ==================
setup / hold, func, SS                 >= 0                +38.8 / +21.8 ps
setup / hold, func, FF                 >= 0                +212.7 / +5.4 ps
setup / hold, shift, SS                >= 0                +782 / +21.8 ps
setup / hold, shift, FF                >= 0                +902 / +5.4 ps
worst path through slice ports, SS     >= 0                in +182 ps, out +118.5 ps
insertion, all clk sinks (SS)          600 ps              419 to 525 ps
skew in each slice                     80 ps               48.6 ps
skew across the hierarchy              100 ps              83.8 ps
skew of the top's own flops            ---                 81.9 ps
hclk insertion and skew                ---                 112 to 138 ps, 17.2 ps
=====================================  ==================  ==================

Every session passed. The widest pair runs from a slab capture register in
``u_slice2`` to a spine register. The clock tree is measured in func mode
only: in shift the analyzer passes no edge through a clock gate whose
enable is held, so the shift sessions leave ``scan_en`` free and time the
functional paths at the shift period instead.
