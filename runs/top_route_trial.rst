Global routing trial of the top
===============================

Run ``top-grt-trial`` took the top of commit ``eb17006`` (repaired against
the views of the routed slice) to global route.

=========================================  ================================
Layer adjustment (M2 / M3 / M4 to M7)      Result
=========================================  ================================
0.5 / 0.1 / 0.15 (the slice's)             653 edges over, 661 tracks
0.3 / 0.1 / 0.1                            11 edges over
0.25 / 0.1 / 0.05                          11 edges over, setup -39.6 ps
=========================================  ================================

Every edge over its adjusted capacity still had raw tracks free. The last
eleven are horizontal and lie in three gcell columns at x = 246.2, 257.1
and 267.9 um, between y = 179 and 187 um, in the middle of the spine near
the merger. The columns stand 10.8 um apart, the pitch of the M7 supply
straps, so the via stacks from those straps down to M5 are the likely
blockage of the horizontal tracks there; the straps' pitch or the merger's
place is the next change to judge at global route.

The worst setup path at global route is -39.6 ps (TNS -101.8 ps), against
+7.6 ps on placement estimates; the top was not taken to detailed routing.
Not run at the top: detailed route, fill, stream, extraction, sign-off.
