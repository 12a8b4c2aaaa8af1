warp_top-21: the test-mode reset repaired in shift mode
=======================================================

Flat timing across both levels failed on the layout of run warp_top-20 in
shift mode at the slow corner by 0.467 ns: ``rst_n`` reaches every lane
flop through the top's test-mode bypass mux, and the top brought it to lane
3's pin at 5.63 ns through 16 repeaters and then a ``sg13g2_buf_2`` and two
``sg13g2_inv_2`` driving 0.25 to 0.30 pF each. The flow repaired only
functional mode, where the mux takes the lane reset register. The lanes'
timing views check ``rst_n`` at their pins against the lane's clock pin, so
the lane's own clock insertion (about 1.5 ns at slow) comes off the check,
and the top's constraints, which ignore clock latency on this bound, then
give it away.

Change
------

After the tree and the functional repair, the top flow reads the shift
constraints, tightens the bound from ``rst_n`` to the four lanes' ``rst_n``
pins from 7.0 to 5.4 ns for this repair alone, repairs setup with 0.2 ns of
margin, and reads the functional constraints again before legalizing
(``flow/warp_top/post_cts.tcl``). The clock-tree stage's stamp now holds
the shift constraints too.

A first try let repair use every move. On the 40 ns shift clock every other
path had slack to give away, and it sized 1,053 cells down and took out 357
buffers: functional setup after the tree fell from +1.02 to -0.78 ns. The
repair now only sizes up and adds buffers.

.. list-table::
   :header-rows: 1

   * - ``rst_n`` to the lane pin, slow, placed wires
     - before (ns)
     - after (ns)
     - bound for the repair (ns)
   * - lane 3
     - 5.62
     - 3.53
     - 4.96
   * - lane 2
     - 5.42
     - 3.36
     - 5.06
   * - lane 1
     - 3.73
     - 2.80
     - 4.95

69 cells were sized up; functional slack after the tree stayed at +1.02 ns
(setup) and +0.15 ns (hold), as before the shift repair.

The change to the make rules also stopped a needless rebuild: the
synthesis kit stand-in was a link that took the slow view's time, which the
lane's LEF always overtook, so every call synthesized the top again and
redid its layout from the floorplan. The netlist is the same as before, byte
for byte.

Results
-------

``signoff run signoff/warp_top.toml --only slack,electrical`` (run in
``build/signoff_top_quick``): both pass, setup +0.911 ns, hold +0.083 ns.

The whole sign-off run (``signoff run signoff/warp_top.toml --record --out
build/signoff_top -j 12``, 31 minutes)::

    OPEN  size         1 of 2 items passed, 26 s
    SIGNOFF OPEN warp_top (not signed off): 29 passed; open: size; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - warp_top-20
     - this run
   * - setup, hold (ns)
     - +0.653, +0.088
     - +0.911, +0.083
   * - shift mode, ``rst_n`` to lane 3's pin, sign-off's own reading (ns)
     - +0.653
     - +3.229
   * - logic cells
     - 51,943
     - 51,943
   * - power on the workload run
     - 124.2 mW
     - 124.1 mW
   * - IR drop, VSS
     - 0.092 %
     - 0.092 %
   * - clock skew, port skew (ns)
     - 0.228, 0.093
     - 0.222, 0.099
   * - signal wire
     - 4.78 m
     - 4.78 m

Excerpts are in ``runs/warp_top-signoff-excerpts.txt``.

Own scripts (``make signoff-own``) on the sign-off netlists and parasitics
of this run and of run warp_lane-13 all pass: scan shift through the lane's
two and the top's 18 chains, the four-state reset run, both latencies on the
netlists (E + 3, p + 11), the lane's and the top's floorplan checks, and
flat timing (run flat-timing-3)::

    mode   corner setup at    worst       TNS  hold at    worst     total
    func   fast      6316    2.727     0.000     6316    0.175     0.000
    func   slow      6316    1.244     0.000     6316    0.554     0.000
    shift  fast      6316    4.734     0.000      744    0.175     0.000
    shift  slow      6316    2.108     0.000      744    0.554     0.000
    FLAT TIMING PASS

Size probes
-----------

The size bound stays open. Three synthesis probes on copies, each at high
effort for area on 3 to 4 threads, counted as the size check counts (cells
without buffers and ties; our count reads 8 cells more than the check's):

.. list-table::
   :header-rows: 1

   * - probe
     - logic cells
     - registers
     - synthesis's setup estimate (ns)
   * - as built
     - 51,951
     - 11,773
     - +0.03
   * - registers not kept by name (synthesis joins equal and constant ones)
     - 51,235
     - 11,334
     - not read
   * - the reference counts' slot matches decoded once for all 64 slots
     - 51,605
     - 11,773
     - +0.04
   * - the same in the victim search and the tag array too
     - 51,539
     - 11,773
     - +0.02

Letting synthesis join registers would undo the tag array's key copies,
which the pipelined tag unit put in for timing (design review row C2), and
still leaves the count above 51,000. Shared decoding saves 412 cells without
slack loss; with the plain 9-bit adder of run warp_top-16 (358 cells, most
of the reference counts' slack) it would come to about 51,180. Neither
closes the bound, so the RTL was not changed.

A build that keeps the module hierarchy comes to 54,055 logic cells in all.
In it the reference counts, a module with no submodules, hold 6,778 cells,
640 of them registers: about 96 cells of logic for each slot's 9-bit count.
