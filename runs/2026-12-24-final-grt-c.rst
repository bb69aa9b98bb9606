2026-12-24-final-grt-c: the final revision at global route on e5f6d12
=====================================================================

The final revision was built from synthesis to global route at e5f6d12, which has
the scrub request's new admission rule and the engine path's earlier slot release.
It ran in a working folder of its own on 4 threads, beside the base's whole run of
the same commit (2026-12-24-signoff-h), and took 47 minutes. No detailed route or
sign-off check was run on it.

Results
-------

The tree stage's summary, and the worst slack after its repair::

    clock_repair: 1606 port registers, mean 363.9 ps, worst 32.6 ps from it, 19 port buffers
    [INFO RSZ-0032] Inserted 1457 hold buffers.
    worst slack max 0.93
    worst slack min 8.99

After global route repair (36 setup and 372 hold buffers), the flow's report::

    Startpoint: tags.decision_replay$_DFF_P_
    Endpoint: writer.write_gate.gate (rising clock gating-check end-point clocked by clk)
                                      4.69   slack (MET)
    Total          4244526       1493947           35.20%             0 /  0 /  0

The worst setup path ends at the write path's clock gate enable, whose budget is
shorter than a register's (specification, Timing budgets). The worst hold path in
the report is ``edram_rd_data[153]`` into ``returns.port_data[153]`` at +9.92 ps.

``make targets`` with placement parasitics (``ESTIMATE=1``, planned size 79,500)
and the floorplan check with the final's utilization target::

    PASS placed_instances     79049 placed cells, -0.6% from the target of 79500, within 5%
    PASS slvt_share           9.2% (7238 of 79049 cells end in _SL), at most 32%
    PASS insertion_clk_slow   363.9 ps mean arrival at 11230 clk registers, 355 ps within 20 ps
    PASS utilization            54.4% (cells 11842 um2, core 34989 um2, macros 13231 um2), target 52.0% within 3

.. list-table::
   :header-rows: 1

   * - figure
     - final-grt-b (a8b732f)
     - final-grt-c (e5f6d12)
   * - worst setup after global route repair
     - +4.18 ps
     - +4.69 ps
   * - worst hold
     - +9.8 ps
     - +9.9 ps
   * - overflow
     - 0
     - 0
   * - placed cells
     - 78,749
     - 79,049
   * - standard cell utilization
     - 54.3%
     - 54.4%
   * - SLVT share
     - 8.6%
     - 9.2%

The final's cells grew by 300 with the FR-3 change, mostly in synthesis. The
insertion figure is now the mean over every ``clk`` register (clock review CR-4),
so it is not compared with final-grt-b's 357.4 ps, which was over the port registers.

.. image:: 2026-12-24-final-grt-c_density.png
   :width: 100%

Cell density after global route (macros grey): mean 48.9%, highest bin 89.0%, five
bins over 80%, none over 100%. The densest bins lie along the south edge by the
eDRAM pins. The layout picture of the same database is
2026-12-24-final-grt-c_placement.png.

Not run: detailed route, the ECO stage, sign-off and the final's views. The report
script of the project (``make timing``) times ideal clocks, so its figures at this
stage were not used.
