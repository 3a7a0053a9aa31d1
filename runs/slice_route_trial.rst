Routing trial of the slice
==========================

Run ``slice-route-trial`` took the repaired slice through global and detailed
routing, to see where routing resources run short before the outline is
frozen.

Global route with the stock layer adjustment (0.25 on M3 to M6) left 21
gcell edges over capacity, all vertical, between x = 32 and 48 um: along the
slab banks' pin edge and at the seam between the two banks, where the 2 x 256
data pins fan out north and south. With 0.15 on M3 to M6, two edges were
left at the seam. With M3 at 0.1 and M4 to M6 at 0.15 the overflow was zero.

The first detailed route stopped at once, because no SRAM pin could be
reached: stacked flush on the core edge, every M4 pin lay half a pitch
(24 nm) off the M4 tracks. The floorplan now moves each stack up onto the
tracks (macros at y = 1.104 um instead of 1.080 um).

=====================================  ==============
Figure                                 Result
=====================================  ==============
global route overflow                  0
setup at SS from global-route wires    +28.6 ps
hold at SS from global-route wires     -1.5 ps
detailed route, 6 threads              72 s
router DRC markers                     2
antenna violations                     0
signal wire length                     254,410 um
utilisation after routing              52.1%
=====================================  ==============

The two DRC markers are M4 spacing at the pins beside the seams between
stacked banks (slab bank 0 at 34.29, 47.90 and list bank 0 at 124.38,
43.10), because the banks abut. A gap of a few M4 pitches between the banks
is the planned fix, with a larger hold margin in repair.

Not run: fill, the final DEF and GDS, extraction, timing at SS and FF from
extracted parasitics, and any sign-off check on the routed slice.
