2026-12-25-flag-a: the zero flag copies placed beside their compare
===================================================================

The registered zero flag is the result that the requirements name as a known risk,
and the worst setup paths of run signoff-h ended at its eight copies. This run read
the placed path first and then tried two ways of placing the copies, from the
floorplan of run signoff-i (a56d0fe) to global route on 5 threads.

The placed path
---------------

On the global-route database of signoff-h, timed with the placement estimate, the
seven worst copies missed by 41.7 ps and the eighth by 13.9 ps. The path of the
worst, with each cell's position in um::

    returns.port_data[38]$_DFF_P_/QN   SDFHx1     47.4,7.3
    place13234/Y                       BUFx3      51.6,7.8
    _090031_/Y ... _092069_/Y          XOR tree   159.2,14.6 to 205.9,11.6
    _104526_/Y ... _104535_/Y          AND tree   216.0,13.0 to 216.1,14.0
    _104537_/Y                         AO21x1     213.9,14.6
    place9696/Y                        BUFx6f     213.9,14.8
    zero_flag[4] (D)                              166.9,55.1

The compare ends at x = 214 um in the south band, but the placer had pulled seven
copies about 40 um north and 47 um west, next to the clock gates that they stall. The
copy that stood closest to the compare (zero_flag[0], at 172.9,35.6) had 28 ps more
slack than the others.

Attempts
--------

A fence (an inclusive region of 9 um2, then of 29 um2) around the copies and the AND
tree of the compare, at the middle of the south band above the port registers, made
the global placer diverge in the region's own iterations both times::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The placement hook now moves each copy onto the gate that drives its D pin, after
global placement and before the scan chains are stitched. Legalization then sets the
copies beside it::

    [INFO FLW-0912] Zero flag: 8 copies moved onto the gates that drive them.
    zero_flag[0] to zero_flag[7] at 218.9 to 220.3, 12.2 to 14.3 (driver at 220.5,13.0)

Result
------

=====================================================  ==============  ================
global-route database, slow corner                     signoff-i       this run
=====================================================  ==============  ================
worst path into a copy (placement estimate)            -48.7 ps        -0.4 ps
worst path out of a copy (placement estimate)          +64.7 ps        +1.5 ps
worst setup, whole design (placement estimate)         -48.7 ps        -30.3 ps
worst setup after the flow's repair (its own report)   -1.17 ps        -2.95 ps
worst hold after the flow's repair                     +10.01 ps       +9.38 ps
placed cells                                           74,789          74,839
=====================================================  ==============  ================

The copies' own paths gained 48 ps, and their outputs, which now cross the block to
the gates, kept 1.5 ps with the estimate. The worst path after the flow's repair is
now the address of ``tags.tags[3]`` (-2.95 ps, from ``slots.slot_busy[10]``), the SRAM
clock offset of clock review CR-3, where signoff-i had ``responses.following[29]``
at -1.17 ps. Both are within reach of the ECO stage's swaps. The move is kept in the
flow and judged by the next whole run.

Not run: detailed route, the ECO stage and sign-off on this placement. The fence was
not tried with an exclusive region, which the final revision's corrector fence used
without divergence.
