warp_lane-12: hand-off parasitics as sign-off extracts them
============================================================

The lane's hand-off SPEF came from the kit's max, nom and min rules for the
extractor, and the slow view built on it gave the lane a minimum period of
15.32 ns (run warp_top-10). On the routed lane of warp_lane-11 the views were
written twice (``make -f tools/flow.mk NUM_CORES=8 lane-views``), before and
after the change to ``flow/common/write_spef.tcl``, and each SPEF was
compared net by net with sign-off's own extraction of the same layout
(``build/signoff_lane_quick/parasitics``).

Cause
-----

Sign-off's log shows how it extracts::

    set ::so::rules ".../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
    set ::so::cuts [list "Cont" "22.0" "Via1" "20.0" "Via2" "20.0" "Via3" "20.0" "Via4" "20.0" "TopVia1" "4.0" "TopVia2" "2.2"]
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

It extracts once, with the kit's pattern rules and the cut resistances of
the technology LEF, and writes the slow and fast files with a capacitance
unit of 1.12 and 0.88 pF. The max rules gave 2.8 times that capacitance.
Once the rules were changed, the resistance was still a quarter of
sign-off's: the database holds 2.0 ohm for Via1 to Via4 and 0.4 ohm for
TopVia1, a tenth of the LEF's figures.

Fix
---

The script now sets every cut layer's resistance from the technology LEF,
extracts once with the pattern rules, writes the typical file, and writes
the slow and fast files from it with the capacitance unit scaled. It stops
if the file has no capacitance unit of 1 PF to scale. Each Liberty view is
still written in a session of its own from its corner's SPEF.

.. list-table::
   :header-rows: 1

   * - slow corner
     - net capacitance (pF)
     - net resistance (kohm)
     - minimum period (ns)
     - ``res_data[0]`` clock to output, least load (ns)
   * - kit's max rules
     - 488.2
     - 749
     - 13.164
     - 3.601
   * - pattern rules, before the cut resistance
     - 178.6
     - 672
     -
     -
   * - pattern rules, the LEF's cut resistance, capacitance x 1.12
     - 178.6
     - 2,874
     - 6.557
     - 2.062
   * - sign-off's extraction
     - 175.0
     - 2,887
     - 6.557 (7.2727 less its setup slack of 0.716)
     -

.. list-table::
   :header-rows: 1

   * - view
     - minimum period, max and min rules (ns)
     - minimum period now (ns)
   * - slow
     - 13.164
     - 6.557
   * - typical
     - 7.653
     - 4.135
   * - fast
     - 4.622
     - 2.769

The capacitance still reads 2.0 % above sign-off's at every corner, and the
clock's largest leaf net 6 % above (144.9 against 136.8 fF at slow). Sign-off
runs its extraction in OpenROAD on its own copy of the database; the flow's
runs in the layout tool. The minimum period of the slow view equals the
period less sign-off's setup slack to the picosecond, since the view carries
the constraints' uncertainty and derates.

Not checked
-----------

- The views' arcs other than the minimum period and ``res_data[0]`` were
  not compared with sign-off. The top has not yet been timed on these views.
- The fast view's clock to output was not compared with flat timing of the
  two levels.
