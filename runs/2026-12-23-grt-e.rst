2026-12-23-grt-e: the present RTL and clock hook at global route
=================================================================

This run took the RTL with the response queue's set-aside changes and the clock hook
of run 2026-12-23-cts-d (main at 0d1fddb) through global route in a working folder,
on 4 threads. The scan input buffers and the ECO retry came later and are not in
it. It was judged by the flow's reports after global-route repair, and by the clock
measuring script of run cts-d, which reads global-route parasitics of the tree
database at each corner in its own session.

=============================================  ====================  ====================
item                                           grt-c (01c7a9f)       grt-e (0d1fddb)
=============================================  ====================  ====================
placed cells at global route                   69,748                76,380
utilization (cells with taps over free core)   48.6%                 52.9%
setup WNS / TNS after repair (flow)            +0.03 ps / 0          -3.5 ps / -17.4 ps
hold WNS after repair (flow, FF)               +10.0 ps              +8.0 ps
hold buffers                                   2,255                 2,270 at the tree
overflow                                       0                     0
clock pin slew, TT / SS (script)               107.0 / 114.1 ps      56.6 / 62.0 ps
port register skew, TT / SS (script)           +43.8 / +45.2 ps      -43.8 / -58.1 ps
mean clk arrival at SS (script)                428.8 ps              450.9 ps
=============================================  ====================  ====================

The worst setup path runs from ``tags.update_data[92]`` through the SEC-DED encoder
to the write data of ``tags.tags[0]``. It ends in a 198 ps wire across the tag row::

    tags.update_data[92]$_DFF_P_/CLK  ->  ... 8 XNOR2 ...  ->  place10974 (BUFx10)
    tags.tags[0].macro.macro/wd_in[123]   slew 445.9 ps, wire 197.8 ps      -3.5 ps

The set-aside logic added about 6,600 cells and 4.3 points of utilization. With its
738 more registers the mean arrival at SS rose from 434.5 ps (the cts-d tree at global
route) to 450.9 ps. The new ``responses.waits`` registers sit on output port paths, and
they arrive 58 ps ahead of the mean at SS, so three port registers are over the
46.9 ps limit there. Why the port balancing step left them is not yet read. The clock pin slew is within 60 ps at TT, where sign-off judges
it.

Not run
-------

No detailed route or sign-off. The final revision gains the same set-aside cells, so
its 54.6% in run 2026-12-23-final-place-a will rise to about 59%. The next floorplan
decision has to weigh that.

Decision
--------

CI's floorplan check on the same RTL found the base at 49.8% of the free core after
placement, against its target of 42.8% within 3 points. The set-aside changes were
therefore taken out of the design. The clock hook stays. The specification's RTL
freeze section records the attempt and its cost.
