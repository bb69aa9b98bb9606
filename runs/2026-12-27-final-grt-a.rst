2026-12-27-final-grt-a: the final revision at global route with the response port repairs
==========================================================================================

``make grt VARIANT=final NUM_CORES=3`` ran in a working folder of its own beside the
whole run 2026-12-27-signoff-o, on the RTL of 5fe878c without the replay hold
and the search of the response queue, which were added after the run started, as was
the chain of 2a221d0 (the fabric reset, the injection mask, the victim compare, the
swap of the third entry and the hold of reads behind landed lines were in). It took 41 minutes to global route. No
detailed route or sign-off check was run on it.

Results
-------

Global route had no overflow. Its repair took setup from -60.86 ps (into
``tags.stage3_hit[1]``) to +5.65 ps with 48 buffers and 41 resized cells, at no
measurable area, and added 265 hold buffers (hold +9.51 ps). The floorplan check with
the final's target::

    FAIL utilization            55.2% (cells 12014 um2, core 34989 um2, macros 13231 um2), target 52.0% within 3
    FLOORPLAN CHECK FAIL (1 items)

Every other item of the check passed. The same check on the global route of the final
in run 2026-12-27-signoff-o (commit 714c1e8, before these repairs)::

    FAIL utilization            55.1% (cells 11983 um2, core 34989 um2, macros 13231 um2), target 52.0% within 3

==========================================  ==============  ==============  ==============
final revision                              signoff-n       signoff-o       final-grt-a
==========================================  ==============  ==============  ==============
commit                                      87b3753         714c1e8         see above
threads                                     7               7               3
flow synthesis, um2                         23,006.0        23,100.4        23,130.8
placed, % of the free core                  51.7            52.0            52.1
global route, % of the free core            54.7            55.1            55.2
setup at global route                       +5.08 ps        +4.06 ps        +5.65 ps
==========================================  ==============  ==============  ==============

.. image:: 2026-12-27-final-grt-a_density.png
   :width: 800
   :alt: cell density of the final revision at global route, run 2026-12-27-final-grt-a

Diagnosis
---------

The final had 0.3 points left under the floorplan check's 55% in run signoff-n. The
holds on ``req_ready`` cost +0.5 um2 in a flat synthesis of the whole block, but the
flow's synthesis of the final came out 94 um2 larger with them, and the growth from
placement to global route (about 6%) carried that to 55.1%. The response port repairs
add about 30 um2 more at synthesis, and the parts that came after the run about 50 um2 more. The area is not in the global route's setup repair,
which changed no area, so a smaller setup margin cannot give it back: the same stage
rerun with ``SETUP_SLACK_MARGIN=0`` instead of 5 ended at the same 55.2% with setup at
-15.80 ps, after 134 pins over a slew or capacitance limit had been mended at the end.

The final revision therefore fails its own floorplan check by about 0.2 points with
the repaired RTL, and it cannot be signed off until it sheds some 50 um2 of placed
area. The one reduction found so far is the serial scrub solver of run
2026-12-25-final-area-a (0.5 points at global route), which lengthens the scrub
engine's result from 45 to 84 cycles. It has not been applied.
