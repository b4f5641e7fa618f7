=========================
Detailed routing of b1
=========================

Run b1 continued from its global-route database (record "Global-route capacity and density") with
``make route DRT_CORES=12 DRT_ITERATIONS=4 DRT_ANTENNA_ROUNDS=0``: 12 threads, at most four rounds,
and no antenna repair after routing, so that a database with whatever violations are left reaches
the final stage and the sign-off within the working day. The global route's own antenna check had
found no violation.

Pin access took 11.5 minutes (r6: 14). The first round took 39.7 minutes (r6: 47.3) with a peak of
36.8 GB, and left 52,065 violations (r6: 67,773)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    844      0    655      0    332      0    200      0
    EOL                  0   1220      0    488      0    807      0    195      0     89      0     77
    Metal Spacing      317    747      0   1537      0    857      0    905      0   4322      0    193
    Recheck             36   6170      0   4098      0   1265      0    446      0    144      0     25
    Rect Only            0      0      0      2      0      0      0      0      0      0      0      0
    Short                0   3001    202   3017     40   1685     87    771    120   1102     32     92
    eolKeepOut           0   7314      0   1587      0   4195      0   1582      0   1180      0     87

Against r6, shorts on M2 fell from 5,509 to 3,001 and on M3 from 5,660 to 3,017, and end-of-line
keep-outs on M2 from 10,533 to 7,314. Spacing on M6, which took the capacity that M2 gave up, rose
from 3,495 to 4,322.

The second round took 46.0 minutes (r6: 57.4) with a peak of 40.2 GB, and left 11,895 violations
(r6: 18,827)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    356      0    243      0     84      0     22      0
    EOL                  0    321      0    175      0    339      0     82      0     19      0      4
    Metal Spacing      148    129      0    854      0    288      0    157      0   1099      0     17
    Recheck             20    632      0    357      0     21      0      0      0      0      0      0
    Short                0    241     18   1321      8    469     14     77      1    135      0      5
    eolKeepOut           0   1461      0    552      0   1671      0    438      0    107      0     10

The third round took 32.9 minutes and left 9,742 (r6: 16,549, after 47 minutes)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    308      0    245      0     77      0     23      0
    EOL                  0    248      0    152      0    308      0     60      0     21      0      3
    Metal Spacing      143     93      0    698      0    259      0    111      0    704      0     13
    Recheck             14    456      0    308      0     32      0      0      0      0      0      0
    Short                0    242     15   1136     10    385      8     48      1     97      0      3
    eolKeepOut           0   1128      0    484      0   1493      0    290      0    111      0     15

The fourth round had reached 30% with 7,433 violations when the machine that ran it was shut down.
No routed database of b1 was written, and the build folders were lost with the machine. The design
was rerun from a clean build as run f1 (record "First full pass to GDS"), with the route capped at
three rounds: each round after the second removed a fifth or less of what was left.
