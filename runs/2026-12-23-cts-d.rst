2026-12-23-cts-d: clock pin slew and port register skew in the clock hooks
===========================================================================

The clock hook (``flow/clock_repair.tcl``) was changed on commit e516e00 and run on
the placement of run 2026-12-23-grt-c in a working folder, on 4 threads, to the
clock tree and then to global route in a session of its own. No detailed route or
sign-off run has read it. The figures come from one measuring script with
placement or global-route parasitics, sign-off's list of port registers and the
kit's SEQ views at each corner, in functional mode. It is not kept in the
repository.

Cause
-----

Run 2026-12-23-signoff-b missed sign-off's clock pin slew (82.9 ps against 60 ps at
TT, 14 pins) and port register skew (47.3 ps against 46.9 ps). The tree builder
splits small gated nets into leaves by count, so one leaf buffer drove 7 to 14
clock pins spread over 50 to 90 um. The first fix (halving each slow net) ran
before the port registers were balanced and undid the balance, so port skew rose
to +56.3 ps and it was not used (see 2026-12-23-grt-c).

Fix
---

The hook now works in this order:

1. Every clock net with a register clock pin over 40 ps at SS is cut across its
   longer side into parts of at most 30 um, and each part gets a copy of the
   leaf buffer at its centre. Buffers and clock gates stay on their nets (cutting
   the branch nets spread the registers under ``port.skid_clock`` from 18 to 81 ps).
2. Gate balancing as before, then the SRAM clock buffers.
3. A second slew pass on leaves that the moved gates or SRAM buffers slowed (none
   in this run).
4. Port register balancing last: gates that clock mostly port registers are
   re-hung so that their span is centred on the mean arrival, and single port
   registers more than 30 ps off move within their own gate's tree.

The thresholds are derived in the specification's clock section.

Before and after
----------------

"Before" is the clock tree database of run 2026-12-23-grt-c, measured with the
same script.

=========================================  =====================  =====================
at the clock tree (placement parasitics)   before                 after
=========================================  =====================  =====================
clock pin slew, TT                         101.7 ps (25 over 60)  32.9 ps (0 over 60)
clock pin slew, SS / FF                    108.0 / 100.0 ps       39.8 / 30.5 ps
port register skew, SS / TT / FF           +43.2 / +40.9 / +40.1  +33.3 / +29.9 / +28.1
mean arrival, SS / TT / FF                 418.0 / 313.3 / 253.8  420.1 / 314.7 / 254.9
setup WNS at SS                            +0.4 ps                +0.9 ps
hold WNS at FF                             +9.9 ps                +7.7 ps
``req_data[182]`` hold at FF               19.2 ps                35.2 ps
hold buffers                               1,989                  2,270
clock buffers                              1,375                  1,431
=========================================  =====================  =====================

=========================================  =====================  =====================
at global route (its parasitics)           before                 after
=========================================  =====================  =====================
clock pin slew, TT / SS                    107.0 / 114.1 ps       44.6 / 51.3 ps
port register skew, TT / SS                +43.8 / +45.2 ps       +31.3 / +36.3 ps
overflow                                   0                      0
=========================================  =====================  =====================

Not checked
-----------

Two ``responses.queue`` port registers stay at +33.3 ps at the clock tree, above the
hook's 30 ps aim, because no earlier net of their gate is in reach. The largest
shift of a port register between the clock tree and the extracted route seen so far
is +11.6 ps, which would put them near 45 ps against the 46.9 ps limit. Centring the
input registers cost 281 hold buffers. Some BUFx12 inputs on branch nets are still
slow; sign-off's clock pin check does not read them, and its electrical check has
not been run on this tree. The placement used here was made with the older scan_en
constraints, and the hook sources the current ones after the tree.
