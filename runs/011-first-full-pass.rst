=====================
First full pass to GDS
=====================

Run f1 is the whole flow from a clean build folder, on commit 9642f86: the settings of b1 (placement
density 0.58, the global-route capacities of record "Global-route capacity and density") with the
detailed route capped at three rounds. The command was ``make grt NUM_CORES=10 SYNTH_CORES=10``,
then ``make final NUM_CORES=12``, which routes with the defaults ``DRT_CORES=12 DRT_ITERATIONS=3
DRT_ANTENNA_ROUNDS=0`` and runs the ECO stage with ``ECO_DRT_ITERATIONS=1``.

Stage times (elapsed, from the flow's logs)::

    synthesis (Yosys, database)          3.3 min
    floorplan, macros, taps, grid        4.5 min
    global placement                    18.8 min
    resizing, detailed placement        19.0 min
    clock tree with port budgets        20.3 min   peak 2.4 GB
    global route with repair            46.9 min   peak 4.1 GB (pin access 13.9 min)

Every figure up to global route equals b1's, so these stages repeat exactly at the pinned thread
counts: after the tree, setup +4.67 ps, hold +4.24 ps and 3,290 hold buffers; at global route no
overflow after nine extra rounds, 1,307,041 um of wire, 493 hold buffers, setup +8.2 ps, hold
+4.0 ps, TNS 0.
