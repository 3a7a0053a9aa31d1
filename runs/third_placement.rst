Third placement of the top: reset budget and registered ready
=============================================================

Run ``third-placement`` placed the top again after two fixes from
``second-placement``: the reset pins' input delay counts from the clock edge
at the pin, and the merger takes ``m_axis_tready`` into a register before any
logic. The slice was unchanged.

=================================  ======================  ======================
Figure                             second-placement        third-placement
=================================  ======================  ======================
placed WNS, func                   +13.4 ps                +70.2 ps
WNS after tree and repair, func    -47.1 ps                +7.6 ps
TNS after tree and repair, func    -87.2 ps                0
hold after repair                  met                     +22.4 ps
shift                              met                     met (+750 ps)
cells after repair, taps aside     28,841                  28,632
SLVT share                         4.0%                    3.8%
slice clock pins, late             314.3-316.0 ps          314.1-315.6 ps
=================================  ======================  ======================

The worst paths now start at ``m_axis_tready`` and end on the port register
after seven cells (+7.6 ps), then the merger's queue pointers into the wait
test (+32.4 ps). These are placement estimates. Routing and extraction have
not been run.
