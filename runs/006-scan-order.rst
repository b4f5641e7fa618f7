=====================================================
Scan order by clock branch, and gate copies at routing
=====================================================

Run c5 (e7e9c80, ``make NUM_CORES=8 final`` from synthesis) put every pin on its layer's tracks and,
after the tree, ordered each scan chain by clock gate, leaf net and location (``flow/scan_order.tcl``).
The chains keep their flops, their first scan input and their last flop. On the c4 tree a trial of the
same script had cut hops between leaf nets from 20,939 to 4,846 and left 475 hold misses where the
location order had needed 9,723 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure, after the tree (SS setup, FF hold)
     - c4
     - c5
   * - hops between leaf nets in the chains
     - 20,939
     - 4,716
   * - hold endpoints failing before repair (5 ps margin)
     - 7,340
     - 1,609
   * - hold buffers
     - 11,743
     - 2,240
   * - setup WNS after repair (ps)
     - +10.1
     - +8.7
   * - hold WNS after repair (ps)
     - -22.5
     - +4.8
   * - standard-cell area (um2)
     - 24,070 at global route
     - 23,208

Pin access before global routing took 876 s, against 1,122 s to 1,350 s with the pins off the tracks,
so the pins were not its main cost.

Global routing of c5 did not converge. After 15 extra rounds the congestion report still held
overflow of up to 196 tracks in single cells of the domain-state array, all on the trees of the
domain gates' copies::

    srcs: net:clknet_0_u_domain_state.domain\[92\].domain_clk_leaf1 net:clknet_0_u_domain_state.domain\[71\] ...
    comment: capacity:14 usage:210 overflow:196
    bbox = (96.3300, 81.5100) - (96.9000, 82.0800) on Layer -

The copies of ``flow/cts.tcl`` came from k-means groups of a fixed count. A domain's 34 flops lie in
bit columns across the array, so both of its groups spanned half the array and both centroids fell
near its middle, with those of the other 127 domains. Run c4 had routed the same structure with no
overflow, so it was close to the limit there too. We stopped c5 after 15 rounds.

Run c6 (working tree of 01:38) cut each gate's flops in halves along the longer side until every
group held at most 24 flops within 25 um. That made 3,213 copies, and their enables became the
worst setup paths (-2,233 ps before repair, -6.4 ps on 37 gate enables after). The branches grew
shorter but more numerous, so the chains crossed leaf nets 9,028 times, and 3,422 hold buffers went
in. Detailed placement after repair then failed on seven device-queue cells (DPL-0036) with the default
reach of 500 sites. Run c7 uses groups within 40 um and lets the legalizer search three times as far.

Run r2 tried detailed routing on the c4 tree without the global-route repair
(``SKIP_INCREMENTAL_REPAIR=1``, 6 threads), to measure the router. Global routing had no overflow at
36.1% of the tracks. Pin access in the detailed router took 35 minutes, and after another 31 minutes
the first round had reached 30% of the die with 17,910 violations at 26.7 GB. We stopped it to leave
the memory to c5.

.. list-table::
   :header-rows: 1

   * - run
     - gate copies
     - hold buffers
     - clock latency at SS (ps)
     - result
   * - c5
     - 796
     - 2,240
     - 177 to 482
     - global route overflow in the domain array
   * - c6
     - 3,213
     - 3,422
     - 165 to 560
     - detailed placement failed
   * - r2 (c4 tree)
     - 796
     - 11,743
     - \-
     - stopped in the first detailed-route round

Not checked here: timing after global routing for c5, since it did not finish. The picture is the c5
database after the tree.
