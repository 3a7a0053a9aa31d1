Hand-off views
==============

Chip integration receives both hardened levels of posadas-rdh: the slice
``rdh_slice``, of which the top holds eight, and the top ``rdh_top``. Each
level is handed over as its stream, abstract, timing views, gate netlist,
parasitics and constraints, together with the virus activity and the static
drop reports that sign-off produced for it. ``make handoff`` writes them into
``build/handoff/``, one folder a level, from the routed databases and the
sign-off runs. Nothing in ``build/handoff/`` is committed, and every file can
be written again from a checkout, its flow and its two sign-off runs.

Release 1.1 carries revision 2 of the interface, made as a functional ECO on
the routed top of release 1.0.1, and now on the routed top laid out with the
mended slice (``build/rdh_top_eco1``). ``make handoff``
writes its hand-off into ``build/handoff/eco1/``, described in section The
ECO top of release 1.1, beside that of release 1.0.1. Release 1.2, the
1.2 GHz grade of revision 2, goes into ``build/handoff/grade1200/`` (section
The 1.2 GHz grade of release 1.2).

``make handoff`` rebuilds nothing. It reads the last database of each level
and the sign-off folders, so the layouts and the sign-off runs of every
level (or ``make signoff``) must come first. It stops at the first
step that fails.

Making the hand-off
-------------------

============================  ==================================================
Target                        Result
============================  ==================================================
``make handoff``              every file below, written afresh, and
                              ``SHA256SUMS`` over them
``make handoff-readback``     the top's views read back in the router and its
                              netlist timed in the static timing analyzer
``make handoff-bad``          the hand-off checks on inputs they must reject,
                              in CI
============================  ==================================================

The sub-targets ``handoff-files``, ``handoff-views``, ``handoff-sdc``,
``handoff-activity``, ``handoff-ir`` and ``handoff-sums`` run the steps one at
a time. The inputs are make variables:

==========================  ===================================  ===========================
Variable                    Default                              Input
==========================  ===================================  ===========================
``HANDOFF_SLICE_BUILD``     ``build/rdh_slice``                  ``6_1_eco.odb``, ``.v``,
                                                                 ``.gds`` and the slice views
``HANDOFF_TOP_BUILD``       ``build/rdh_top``                    ``6_final.odb``, ``.v``,
                                                                 ``.gds``
``HANDOFF_SLICE_SIGNOFF``   ``build/signoff/rdh_slice``          the slice's sign-off run
``HANDOFF_TOP_SIGNOFF``     ``build/signoff/rdh_top``            the top's sign-off run
``HANDOFF_TOLERANCE_PS``    2                                    read-back against sign-off
``THREADS``                 4                                    threads of each session
==========================  ===================================  ===========================

Files of each level
-------------------

``NAME`` is ``rdh_slice`` or ``rdh_top``, and each file lies in
``build/handoff/NAME/``.

=============================  ==========================================  ==============================================
File                           Contents                                    Written by
=============================  ==========================================  ==============================================
``NAME.gds``                   stream of the routed level; the top's       ``make slice-final`` (``6_1_eco.gds``) and
                               holds the slice stream under each slice     ``make top-final`` (``6_final.gds``), copied
                               instance                                    by ``handoff-files``
``NAME.lef``                   abstract, every layer the level uses        slice: ``make slice-views``
                               closed; the top's power pins on M9          (``flow/rdh_slice/views.tcl``); top:
                                                                           ``handoff-views`` (``flow/handoff/views.tcl``)
``NAME_SS.lib``,               timing view of one corner, written in a     as the abstract, one session a corner, from
``NAME_TT.lib``,               session with that corner alone, from        the parasitics of that corner
``NAME_FF.lib``                constraints without ``set_driving_cell``
                               (``SKIP_DRIVERS=1``)
``NAME.v``                     gate netlist of the routed level, without   ``make slice-final`` (``6_1_eco.v``) and
                               physical cells                              ``make top-final`` (``6_final.v``)
``NAME_SS.spef``,              parasitics of each extraction corner, as    the level's sign-off run
``NAME_TT.spef``,              sign-off timed the level                    (``parasitics/CORNER.spef``)
``NAME_FF.spef``
``NAME_func.sdc``,             constraints of each mode as the timing      ``handoff-sdc`` (``flow/handoff/sdc.tcl``),
``NAME_shift.sdc``             tool writes them, port drivers included,    one session a mode, at SS with the sign-off
                               with the port budgets' reference pins       parasitics
                               resolved
``activity/``                  virus activity and its window               ``handoff-activity``, from the sign-off run
``ir/``                        drop report, drop maps, load and sources    ``handoff-ir``, from the sign-off run
=============================  ==========================================  ==============================================

``build/handoff/SHA256SUMS`` lists the hash of every file of both levels.
``build/handoff/logs/`` keeps the log of each session of the router, and
``build/handoff/readback/`` the logs of the read-back, which are not part of
the hand-off.

The constraints are written in the kit's units, ps and fF, as the project's
own constraints are. The top's abstract and timing views are written from its
routed database with the slices by their hand-off abstract and timing views,
so the top's views hold each slice as a block. Before the top's abstract is
written, the session confirms that VDD and VSS have pins on M9. Where a
database has none, the session adds them on the M9 straps of that net, in its
own copy only. ``handoff-views`` then holds the abstract to the floorplan of
the specification (``scripts/handoff.py pins``): the peak stream and AHB-Lite
pins on the west edge, the detection pins on the east edge, ``clk`` within
10 um of the southwest corner, every other signal pin on an edge, and both
supplies on M9 alone.

The ECO top of release 1.1
--------------------------

``build/handoff/eco1/`` holds the same files as ``build/handoff/``, written by
the same steps with ``HANDOFF_TOP_BUILD=build/rdh_top_eco1``,
``HANDOFF_TOP_SIGNOFF=build/signoff/rdh_top_eco1`` and the ECO's sign-off
configuration (``signoff/rdh_top_eco1.toml``) for the activity window:

* ``rdh_top/``: the ECO top's GDS, LEF abstract, Liberty views at SS, TT and
  FF, gate netlist, SPEF of each corner, SDC of each mode, virus activity of
  the patched bench and drop reports. Its design name stays ``rdh_top``.
* ``rdh_slice/``: the slice's files, byte for byte those in
  ``build/handoff/rdh_slice/``, since the ECO leaves the slice untouched.
* ``SHA256SUMS`` over both folders.

``make handoff-readback`` reads back both tops, the ECO's against its own
sign-off run. The ECO keeps the top's ports, pin shapes and outline, which
sign-off's ``frozen`` check holds to release 1.0.1's routed top, and its
abstract came out byte for byte that of release 1.0.1 in runs ``signoff-11``
and ``release-11``.

The 1.2 GHz grade of release 1.2
--------------------------------

``build/handoff/grade1200/`` holds the same files for ``rdh_slice-1200`` and
``rdh_top-1200``, written by the same steps from the grade's databases
(``build/rdh_slice_1200/6_1_eco`` and ``build/rdh_top_1200/6_1_eco``), its
sign-off folders (``build/signoff/rdh_slice_1200`` and
``build/signoff/rdh_top_1200``) and its configurations for the activity
windows. The sessions read each level's grade setup, which adds the SLVT
cells, with ``CORE_PERIOD`` at 833 ps:

* ``rdh_slice/``: the grade slice's GDS, LEF abstract, Liberty views at SS,
  TT and FF, gate netlist, SPEF of each corner, SDC of each mode at
  0.833 ns, virus activity and drop reports.
* ``rdh_top/``: the same for the grade top, whose design name stays
  ``rdh_top``; its SDC gives ``clk`` a period of 0.833 ns.
* ``SHA256SUMS`` over both folders.

``make handoff-readback`` reads back the grade top against its own sign-off
run too. The grade keeps the outlines, pin sides and bump plan of release
1.1. The pins' places on those sides come from the grade's own placement at
both levels (360 of the top's 426 pins and 265 of the slice's 274 stand
elsewhere than in release 1.1), so the grade's abstracts are not
interchangeable with release 1.1's.

Release 1.2.1 writes the same files into ``build/handoff/grade1200/``. The
grade slice's files equal release 1.2's; the grade top's change with its
clock stage, which balances the slices' registers to the top's own mean
arrival. For the chip, the top's insertion from the ``clk`` pin to every
sink of the hierarchy is 413.9 to 512.3 ps at SS and 280.6 to 363.4 ps at FF, and the
skew across the hierarchy 76.7 ps at SS and 67.3 ps at FF
(release 1.2: 412 to 524 ps, 277 to 366 ps, 90.3 ps and 73.2 ps). The
top's Liberty views carry the new clock arcs, and the read-back holds them
to the top's sign-off run (within 0.78 ps, run ``handoff-121``).

After the slice mends
---------------------

The three sets are written again from the layouts and sign-off folders of
run ``signoff-15`` (run ``handoff-15``: the steps of ``make handoff`` and
``make handoff-readback``, one set at a time). Every level's files change
with the mended slice RTL: the slice's stream, netlist, views and
parasitics at both grades, and the tops' through the slice and their own
new layouts; the 1.0 GHz top's and the ECO top's also through the routed
hold stage. The ECO top is ECO 1 made on that 1.0 GHz top, and
``build/handoff/eco1/rdh_slice/`` equals ``build/handoff/rdh_slice/``.
Outlines, pin sides and the bump plan stand. The read-back holds each top's
views to its own sign-off run: within 0.04 ps at the 1.0 GHz top (setup in
``func`` at SS), 0.00 ps at the ECO top and 0.86 ps at the grade top (hold
in ``func`` at FF), against 2 ps, and every pin of each abstract has
timing. The ECO top's abstract equals the 1.0 GHz top's byte for
byte.

Virus activity
--------------

The virus load is the workload run of the testbench, counted over the window
that sign-off's power analysis uses. Each level's ``[power]`` table names the
window's edges by the bench figures that the workload prints:
``slice_virus_start_ns`` and ``slice_virus_end_ns`` for the slice, while slice
0 matches a full window every cycle, and ``top_virus_start_ns`` and
``top_virus_end_ns`` for the top, while all eight slices do.

=============================  ==========================================================
File                           Contents
=============================  ==========================================================
``NAME_virus.activity.tcl``    toggle density and duty of every annotated pin and port,
                               in the form that sign-off's power analysis sources
``NAME_virus.window.txt``      workload, mode, window edges by figure name and time, the
                               run's length, pins annotated, total power, and the power
                               check's notes
=============================  ==========================================================

``handoff-activity`` fails when the power check gives no counting window or
the activity file sets nothing. The top's activity covers the top's own pins. Each
slice in the top counts with the power of the slice's own sign-off run.

Drop reports
------------

=============================  ==========================================================
File                           Contents
=============================  ==========================================================
``ir/drop.rpt``                sign-off's worst drop per rail with its location and
                               instance, the same figure read from the voltage map with
                               its layer, the mean drop and the feed points
``ir/VDD_drop.png``,           drop map of each rail from sign-off's voltage map, the
``ir/VSS_drop.png``            worst node of each 2.16 um square, blue at no drop and red
                               at the rail's worst, grey where no node lies (the SRAMs
                               and the slices' abstracts, whose one node at the centre
                               is drawn five squares wide); the bar on the right is the
                               scale
``ir/VDD_sources.txt``,        feed points that the drop analysis applied, by layer, in
``ir/VSS_sources.txt``         database units (1,000 a micron)
``ir/load.tsv``                power of every instance, in W, that the drop analysis
                               applied
``ir/rdh_top.bumps.toml``      the top's bump sources (``signoff/rdh_top.bumps.toml``)
=============================  ==========================================================

The slice is fed over its own M6 pin shapes, since its configuration names no
sources. The top is fed at the points of its bump file, one a bump on the M9
straps under each pad.

Estimates
---------

The SRAMs (``fakeram7_64x256`` and ``fakeram_256x64``) ship a typical view
only, which sign-off derates by 10% at every corner. Their power is only what
that view states. These figures therefore are estimates:

* every slice path through an SRAM in ``rdh_slice_SS.lib`` and
  ``rdh_slice_FF.lib``, and in the slice's sign-off timing;
* the slice's power and both of its drop reports;
* the top's power and both of its drop reports, because each slice counts in
  them with its own run's power, as a block;
* every figure of the top's timing views and the top's sign-off timing, since
  the slices are timed by their timing views, not flat. Flat timing of the
  whole hierarchy (``make flat``) is the check of those paths.

Read-back
---------

``make handoff-readback`` reads the top's hand-off as integration will:

* The router reads the technology LEF, the top's abstract and its SS timing
  view, places ``rdh_top`` as the one instance of an empty chip with 20 um
  round it, runs ``check_placement`` and fails when a signal pin stands in
  one of the two views only (``flow/handoff/readback_place.tcl``).
* The static timing analyzer reads the kit's cells, the slice's timing view,
  the top's netlist, SPEF and SDC, one corner and one mode a session
  (``flow/handoff/readback_timing.tcl``), in the analysis that sign-off runs:
  on-chip variation, with recovery, removal and clock gating checks. Worst
  setup at SS and worst hold at FF of each mode are compared with the sign-off
  run's ``setup_slack_MODE_SS_ns`` and ``hold_slack_MODE_FF_ns``. The target
  fails when either differs by more than 2 ps.

The shift constraints hold ``scan_en`` at 1 by case analysis. The analyzer
passes no clock edge through a clock gate whose test enable is held at 1, so
every gated register would be left unclocked. In shift mode the read-back
therefore frees ``scan_en`` and starts no path at it, as flat timing does, and
a user of the shift SDC in the open timing analyzer must do the same.

Known limits
------------

* The port budgets count from the register with the mean clock arrival,
  which the constraints choose when they are read. Sign-off chooses it in
  each corner's session before it reads the parasitics, so its constraints
  name a different register at each corner. The hand-off constraints are
  written once a mode, at SS on the extracted parasitics, and name a register
  of their own. The functional setup slack read back can therefore differ
  from sign-off's by nearly the tolerance.
* The top's timing view leaves out path exceptions with ``-through`` or
  ``-to``, as the router warns, so it can be tighter than the top.
* Constant outputs of the top (``ahb_hresp``, ``ahb_hrdata[31]`` and the
  reserved detection bits) have no timing arc in its timing view.
* The slice's abstract and timing views are the flow's own, which the top was
  built and signed off with. They are copied, not written again.
