Hand-off of closure-signoff
===========================

Run ``handoff-closure`` is ``make handoff`` and then ``make
handoff-readback`` on the build of run ``closure-signoff`` (commit
``c824af6``, see ``runs/closure_signoff.rst``). It wrote the files below into
``build/handoff``, in two minutes, and read the top's views back. None of
them is committed; ``doc/handoff.rst`` says what each file is and which
figures rest on an abstract or on the SRAMs' typical view.

===================================================  ============
File                                                 Bytes
===================================================  ============
``SHA256SUMS``                                              3,702
``rdh_slice/activity/rdh_slice_virus.activity.tcl``     8,463,720
``rdh_slice/activity/rdh_slice_virus.window.txt``             520
``rdh_slice/ir/VDD_drop.png``                              22,068
``rdh_slice/ir/VDD_sources.txt``                              776
``rdh_slice/ir/VSS_drop.png``                              21,922
``rdh_slice/ir/VSS_sources.txt``                              775
``rdh_slice/ir/drop.rpt``                                     946
``rdh_slice/ir/load.tsv``                              19,568,013
``rdh_slice/rdh_slice.gds``                            69,139,682
``rdh_slice/rdh_slice.lef``                                45,374
``rdh_slice/rdh_slice.v``                               4,372,827
``rdh_slice/rdh_slice_FF.lib``                            687,627
``rdh_slice/rdh_slice_FF.spef``                        69,519,772
``rdh_slice/rdh_slice_SS.lib``                            705,293
``rdh_slice/rdh_slice_SS.spef``                        69,519,772
``rdh_slice/rdh_slice_TT.lib``                            697,559
``rdh_slice/rdh_slice_TT.spef``                        69,519,772
``rdh_slice/rdh_slice_func.sdc``                          131,489
``rdh_slice/rdh_slice_shift.sdc``                         131,763
``rdh_top/activity/rdh_top_virus.activity.tcl``         8,016,013
``rdh_top/activity/rdh_top_virus.window.txt``                 428
``rdh_top/ir/VDD_drop.png``                                11,351
``rdh_top/ir/VDD_sources.txt``                             71,823
``rdh_top/ir/VSS_drop.png``                                11,084
``rdh_top/ir/VSS_sources.txt``                             72,303
``rdh_top/ir/drop.rpt``                                       938
``rdh_top/ir/load.tsv``                                33,290,512
``rdh_top/ir/rdh_top.bumps.toml``                         122,610
``rdh_top/rdh_top.gds``                               167,660,636
``rdh_top/rdh_top.lef``                                    77,295
``rdh_top/rdh_top.v``                                   4,083,589
``rdh_top/rdh_top_FF.lib``                              1,058,950
``rdh_top/rdh_top_FF.spef``                            79,510,371
``rdh_top/rdh_top_SS.lib``                              1,052,303
``rdh_top/rdh_top_SS.spef``                            79,510,371
``rdh_top/rdh_top_TT.lib``                              1,049,904
``rdh_top/rdh_top_TT.spef``                            79,510,371
``rdh_top/rdh_top_func.sdc``                            5,000,684
``rdh_top/rdh_top_shift.sdc``                           5,001,106
===================================================  ============

The virus activity covers the window that sign-off's power check uses:
2,607 to 7,476 ns of the workload run for the top and 9,533 to 9,756 ns for
the slice. The top's LEF has its peak-stream and AHB-Lite pins on the west
edge, its detection pins on the east edge, ``clk`` 1.97 um from the
southwest corner, and its supply pins on M9.

Read-back
---------

The top's LEF and slow Liberty were placed as one instance in an empty
design in the router: 427 signal and 2 supply pins, no pin in one view
only, and a legal placement. The top's netlist, with its SPEF and the SDC
of each mode as the hand-off gives them, was timed in the static timing
analyzer with one corner a session.

========================  ==============  ==============  ============
Check                     Read back       Sign-off        Difference
========================  ==============  ==============  ============
setup, func, SS           +46.84 ps       +47.29 ps       -0.44 ps
hold, func, FF            +5.52 ps        +5.52 ps        0.00 ps
setup, shift, SS          +774.34 ps      +774.34 ps      0.00 ps
hold, shift, FF           +5.52 ps        +5.52 ps        0.00 ps
========================  ==============  ==============  ============

Each difference is within the 2 ps that ``make handoff-readback`` allows.
The read-back frees ``scan_en`` in shift and sets a false path from it, as
flat timing does, because the analyzer passes no edge through a clock gate
whose test enable is held at 1. The top's timing view leaves out exceptions
with ``-through`` or ``-to`` and has no arc on its 18 constant outputs.

Clock at the fast corner
------------------------

Run ``flat-clock-ff-closure`` is ``make flat-clock-ff`` on the same views,
which gives the integration notes their FF column: ``clk`` insertion 291 to
370 ps, 35.4 ps of skew in a slice, 62.9 ps across the hierarchy, 3.3 ps of
spread at the slice pins, and each slice's registers within 0.9 ps of the
FF view's prediction. The limits are judged at SS.
