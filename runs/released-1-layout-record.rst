released-1, released-fault-1: the released layouts held to their record
=======================================================================

The grade changes shared make files and scripts, and ECO 1's script and
its frozen start both follow whatever ``make`` rebuilds. So the final DEFs
of release 1.2's lane and top and of release 1.3's ECO'd top were recorded
at release 1.3 (``flow/released_defs.sha256``, written by
``scripts/released_defs.py write`` from the working build, whose three DEFs
equal those of rebuild-15), and ``make released-layouts`` holds a rebuild
to them. ``make all`` runs it before the grade, and ``make signoff`` stops
on it.

A clean checkout of 11e4bb3, with the flow makefiles already taking the
grade's variables, rebuilt all three in 11.3 minutes (run released-1)::

    pass warp_lane (release 1.2): build/flow_lane/results/ihp-sg13g2/warp_lane/base/6_final.def 4185d52aaf59
    pass warp_top (release 1.2): build/flow_top/results/ihp-sg13g2/warp_top/base/6_final.def d7f98e0e198c
    pass warp_top_eco1 (release 1.3): build/eco1/results/ihp-sg13g2/warp_top/base/6_final.def 36afcffe9581
    RELEASED LAYOUTS PASS: 3 rebuilt DEFs equal the release record

In the same checkout the lane's ``PLACE_DENSITY`` was raised from 0.60 to
0.62 (run released-fault-1). The lane's DEF then differed from its record::

    FAIL warp_lane (release 1.2): build/flow_lane/results/ihp-sg13g2/warp_lane/base/6_final.def is e51e5137f941, recorded 4185d52aaf59
    RELEASED LAYOUTS FAIL: 1 of 3 rebuilt DEFs differ from the release record

and ``make released-layouts`` rebuilt the top on the new lane views and
stopped at ECO 1's script, whose named nets no longer exist::

    Error: eco1_patch.tcl, 68 net net7632 is not driven by rebuffer7642/X

That is the failure that finding R31 of the design review foresaw. The
record check would have caught a change that the ECO script had still
applied.
