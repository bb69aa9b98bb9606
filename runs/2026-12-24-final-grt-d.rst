2026-12-24-final-grt-d: the final revision at global route on a56d0fe
=====================================================================

The final revision was built from synthesis to global route at a56d0fe, whose RTL
has the response port's select rewrite for Icarus (run signoff-h). It ran in a
working folder of its own on 4 threads beside the base's whole run of the same
commit (2026-12-24-signoff-i) and took about 45 minutes. No detailed route or
sign-off check was run on it.

Results
-------

The tree stage's summary::

    clock_repair: pass 1 moved 65 gates against a target of 372.2 ps
    clock_repair: 1608 port registers, mean 387.1 ps, worst 33.1 ps from it, 9 port buffers
    [INFO RSZ-0032] Inserted 2056 hold buffers.

Global route had no overflow. Its repair took setup from -63.8 ps (at the write
data of ``tags.tags[0]``) to +5.0 ps with 88 buffers, and added 298 hold buffers.
The flow's report after the last incremental route::

    Startpoint: tags.update_inject_syndrome[0]$_DFF_P_
    Endpoint: tags.stage3_victim_dirty$_DFF_P_
                                      1.66   slack (MET)

The worst hold path in the report is ``edram_rd_data[133]`` into
``returns.port_data[133]`` at +9.98 ps.

``make targets`` with placement parasitics (``ESTIMATE=1``, planned size 79,500) and
the floorplan check with the final's utilization target::

    PASS placed_instances     79778 placed cells, +0.3% from the target of 79500, within 5%
    PASS slvt_share           8.8% (7002 of 79778 cells end in _SL), at most 32%
    FAIL insertion_clk_slow   387.1 ps mean arrival at 11230 clk registers, 355 ps within 20 ps
    PASS utilization            54.8% (cells 11928 um2, core 34989 um2, macros 13231 um2), target 52.0% within 3
    FLOORPLAN CHECK PASS

.. list-table::
   :header-rows: 1

   * - figure
     - final-grt-c (e5f6d12)
     - final-grt-d (a56d0fe)
   * - worst setup after global route
     - +4.69 ps
     - +1.66 ps
   * - worst hold after global route
     - +9.92 ps
     - +9.98 ps
   * - overflow
     - 0
     - 0
   * - placed cells
     - 79,049
     - 79,778
   * - standard cell utilization
     - 54.4%
     - 54.8%
   * - SLVT share
     - 9.2%
     - 8.8%
   * - mean clk arrival, placement parasitics
     - 363.9 ps
     - 387.1 ps
   * - the tree's gate balancing target
     - not recorded
     - 372.2 ps

The clock tree came out about 22 ps later than at e5f6d12 in both revisions. The
base of run signoff-i, from the same commit, had its gate target at 372.2 ps
against 349.8 ps in signoff-h and its port registers at 382.7 ps against 362.7 ps,
and its global-route database reads 382.6 ps over every ``clk`` register. The RTL
change between the two commits is one select in the response port, so the tree
builder's own result moved with the placement. The clock hook balances the gates
to the tree's own mean and does not aim at our target. At global route the
estimate reads the tree slower than extraction does (signoff-h: 362.7 ps at the
tree, 346.1 ps routed), so the routed figure of signoff-i decides whether the
target is met. A spread of 22 ps between two commits is as wide as the target's
tolerance, so the tree's insertion is not yet under the hook's control.

.. image:: 2026-12-24-final-grt-d_density.png
   :width: 100%

Cell density after global route (macros grey): mean 49.3%, highest bin 86.6%,
seven bins over 80%, none over 100%. The layout picture of the same database is
2026-12-24-final-grt-d_placement.png.

Not run: detailed route, the ECO stage, sign-off and the final's views.
