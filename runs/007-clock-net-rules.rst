======================================
Clock net rules at global route
======================================

Run c7 (029525a, ``make NUM_CORES=12 final``) copied each clock gate per group of at most 24 flops
within 40 um, 1,557 copies of 267 gates. After the tree, setup WNS was +3.9 ps at SS and hold WNS
+1.7 ps after 2,836 hold buffers, with clock latencies of 167 to 494 ps at SS.

Global routing overflowed again, this time in the device-queue entries: 1,237 congested cells after
five extra rounds, 80 of them by 188 to 200 tracks. Each of those cells held only six to nine nets::

    srcs: net:u_devq.g_entry\[38\].entry_clk_leaf2 net:clknet_0_u_devq.g_entry\[58\].entry_clk_leaf3 ...
    comment: capacity:24 usage:214 overflow:190
    bbox = (108.8700, 58.7100) - (109.4400, 59.2800) on Layer -

Eight nets cannot take 214 tracks at their own width. The tree builder gives the root net of every
tree it builds, gated ones included, a double-spacing rule of its own: the database after the tree
held 3,608 such nets and as many rules (``CTS_NDR_0`` to ``CTS_NDR_1799`` and on, spacing 36 nm on M2
and M3, 48 nm on M4 and M5, 64 nm on M6 and M7). The global router counted about 26 tracks for each.
The overflow of runs c3 and c5 in the domain array had the same shape, 210 to 215 tracks for six to
nine gated root nets, so the gate copies were never the whole cause.

``flow/grt.tcl`` now takes the rules off every net before global routing. The clock nets then route at
the default width and spacing. Run r6 continues c7 from its database after the tree.

Not checked: whether the router's count for these rules is a fault of the router or of the rules. The
clock nets lose their extra spacing, which the sign-off does not judge.

Run r6 (3a01abc, ``make NUM_CORES=12 final``, continuing c7 after the tree) then routed globally with
no overflow: 96 cells of overflow 1 to 4 after five extra rounds, 15 after ten, none at the end, at
41.0% of the tracks. Pin access before it took 957 s. Repair at global route inserted 275 buffers for
slew and 1,594 hold buffers (1,271 hold endpoints at -43.0 ps before, +5.0 ps after, in 1,368 s) and
brought setup from -218.7 ps to +10.9 ps. After power recovery and a new estimate the flow's report
gives::

    worst slack max -20.6
    worst slack min 1.8
    u_devq.g_entry[2].u_clock_gate.u_icg_leaf11/ENA (ICGx1_ASAP7_75t_R) 1353.0 1373.6  -20.6 (VIOLATED)
    u_devq.head_select[19]$_SDFFE_PN0P_/D (SDFHx4_ASAP7_75t_R) 1478.5 1488.6  -10.1 (VIOLATED)
    tns max -284.3

The setup misses are left to the ECO stage on the extracted routed database.
