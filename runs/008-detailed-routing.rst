=========================
Detailed routing of r6
=========================

Run r6 (3a01abc, ``make NUM_CORES=12 final``) entered detailed routing at 04:33 with no global-route
overflow. Pin access in the detailed router took 13 minutes. The first round took 47 minutes at 12
threads and left 67,773 violations, with a peak of 38.3 GB::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1366      0    652      0    167      0    102      0
    EOL                  0      0   2072      0   1196      0   1088      0    160      0     67      0     31
    Metal Spacing      286      0   1388      0   2541      0   1026      0    543      0   3495      0     94
    Recheck             32      0   6696      0   5176      0   1817      0    737      0    197      0     37
    Short                0      1   5509    416   5660     60   2057     65    455     51    540     17     51
    eolKeepOut           0      0  10533      0   3930      0   5705      0   1090      0    609      0     56

Total wire length after the first round is 1,163,638 um with 1,346,140 vias, of which 643,114 go up
from M2. Two thirds of the violations sit on M2 and M3, where the cells' pins are reached. The same
design with the clock tree of c4 (run r2, 6 threads) had 17,910 violations at 30% of its first round,
against 16,717 here, so the count follows the design and not the tree.

The second round took 57 minutes and left 18,827, still mostly shorts and end-of-line keep-outs on
M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    584      0    318      0     67      0     12      0
    EOL                  0    530      0    440      0    603      0    102      0     12      0      5
    Metal Spacing      188    277      0   1422      0    436      0    155      0   1061      0     15
    Recheck             19    597      0    446      0     50      0      0      0      0      0      0
    Short                0    692     53   2664     15    773     10     93      1    104      0      5
    eolKeepOut           0   2331      0   1328      0   2856      0    479      0     76      0      6

.. list-table::
   :header-rows: 1

   * - round
     - violations
     - time at 12 threads (min)
     - peak memory (GB)
   * - 0
     - 67,773
     - 47
     - 38.3
   * - 1
     - 18,827
     - 57
     - 40.9
   * - 2
     - 16,549
     - 47
     - 40.9

The third round (round 2) removed only 12% of what was left, 2,474 shorts on M3 and 2,525 end-of-line
keep-outs on M4 among them. The router was no longer converging, so we stopped r6 at 07:22 in its
fourth round. The next pass must start from a design that routes faster and cleaner. We did not change the global-route
layer adjustments (0.25 on M2 to M7 from the platform); lower capacity on M2 and M3 at global route is
the next lever, judged at global route before another detailed route.

A count of the power grid's vias in the floorplan database of r6 gives 17,199 stacks from the M2 rails
up to the M8 straps (``VIA23_1_2`` to ``via7_8_1600_54_1_2``, two cuts a layer), one for every 2.2 um2
of core, each with a landing shape on M3 to M7. They follow from straps of each net 6.25 um apart
(chosen for IR drop) over rails 0.27 um apart. That they cause the M2 and M3 violations is a guess, not
yet checked. Halving them is not free: the drop estimate quoted in flow/pdn.tcl gave 1.7% at this pitch and 3.4%
with straps 12.5 um apart, against the specification's 2.0%, because the thin M1 and M2 rails carry
the current between stacks. A grid that joins the rails less often needs intermediate straps to stay
within the drop limit, and would be judged by the drop estimate and by the router's first round.

Not measured: routed timing, antennas and DRC after the last round, since the run did not finish.
