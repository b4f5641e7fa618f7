==================================
Global-route capacity and density
==================================

Run r6 left two thirds of its first detailed-routing round's 67,773 violations on M2 and M3, with
M2 to M4 at 47 to 51% of their global-route capacity and M7 at 14% (record "Detailed routing of
r6"). The platform takes 25% off every layer for global routing. Three runs moved capacity off the
pin-access layers and were judged at global route, before any detailed routing.

Run r7 (a7fbaa5 with ``flow/grt.tcl`` changed, ``make NUM_CORES=8 route``, from the database of r6
after the tree) took 50% off M2, 40% off M3, 30% off M4 and 15% off M5 to M7. The router's own
resource table then read::

    Layer     Direction    Original      Derated      Reduction (%)
    M2         Horizontal     972038        462357          52.43%
    M3         Vertical      1424378        805620          43.44%
    M4         Horizontal    1090180        723228          33.66%
    M5         Vertical      1145852        943550          17.66%
    M6         Horizontal    1037209        797789          23.08%
    M7         Vertical       937966        720478          23.19%

Congested gcells after 5, 10, 15 and 20 extra rounds: 781, 219, 186 and 119, most of them by one
track and 165 of the 186 horizontal. They lay at the bottom edge near x = 120 to 140 um, round the
notch's inner corner (160 to 180 um, 80 to 100 um) and in the device queue's entries (160 to 180 um,
20 to 40 um). Each extra round took two to three minutes, and r7 was stopped after 20. The
horizontal layers are only M2, M4 and M6, since M8 carries the grid, and they bind first.

Run r8 (ac74e82 with ``flow/grt.tcl`` changed, ``make NUM_CORES=8 grt``, same tree) moved the
capacity to M6: 40% off M2, 35% off M3, 25% off M4, 15% off M5 and M7, 10% off M6. It routed with
no overflow (34 congested gcells after five extra rounds, 5 after ten)::

    Layer         Resource        Demand        Usage (%)
    M2              542651        259885           47.89%
    M3              882273        453973           51.45%
    M4              812570        417039           51.32%
    M5              943550        315830           33.47%
    M6              917264        367811           40.10%
    M7              720478         87868           12.20%
    Total          4818786       1902406           39.48%

Against r6, demand on M2 fell from 324,134 to 259,885 and on M3 from 525,340 to 453,973. Repair at
global route then found 58 setup and 3,016 hold endpoints. r8 was stopped during hold repair,
once b1 had passed.

Run b1 (worktree of a7fbaa5 with the capacities of r8 and ``PLACE_DENSITY`` 0.58 in place of 0.62,
``make NUM_CORES=6 route``; the committed files of d34f561 are the same apart from comments) placed,
built the tree and routed from the floorplan on. The cells fill about 55% of the free core after the
scan swap, so 0.58 spreads them nearly evenly where 0.62 packed them round the device queue and the
notch. After the tree, setup was +4.7 ps and hold +4.2 ps at SS with 3,290 hold buffers. Global
routing had 13 congested gcells after five extra rounds and none at the end, after nine::

    Layer         Resource        Demand        Usage (%)
    M2              542463        270377           49.84%
    M3              882273        461953           52.36%
    M4              812570        423489           52.12%
    M5              943550        308941           32.74%
    M6              917264        363094           39.58%
    M7              720478         78270           10.86%
    Total          4818598       1906124           39.56%

Total wire length 1,307,041 um (r6: 1,332,504). Pin access took 1,391 s at 6 threads and the route
671 s. Repair found 428 hold endpoints and inserted 493 hold buffers (r6: 1,594). The flow's report
after repair::

    worst slack max 8.2
    worst slack min 4.0
    u_devq.u_side_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1366.9 1358.7    8.2 (MET)
    u_devq.g_entry[11].be[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  297.9  301.9    4.0 (MET)
    tns max 0.0

The antenna check at global route found no violation. Design area (cells and macros) 24,433 um2.
Setup skew in the flow's report is 304.3 ps, from 519.8 ps at a domain-state flop to 232.5 ps at a
device-queue clock gate.

b1 goes on to detailed routing. Not measured here: whether the lower global-route usage on M2 and M3
shortens detailed routing; that is the next record.

.. image:: 009-global-route-b1.png

Run b1 at global route (``make picture PICTURE_DB=5_1_grt.odb``): macros blue, flops orange, other
cells green, pins red. The flops fill most of the core; the spread at 0.58 still leaves the
north-west corner and the strip east of the watermark macro nearly empty.
