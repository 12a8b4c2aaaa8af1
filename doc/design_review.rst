Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in
the plan and the test or run that covers it. Rows R1 to R13 come from the
first review of the architecture, rows S1 to S5 from a second review of
the plan. Rows C1 to C4 are changes that the layout forced on the plan;
they have had no second review. Rows R14 to R17 come from a review of the
plan for release 1.1 (buses as planned, crosstalk bound, spare cells),
read against the requirements, the plan and the physical design notes of
release 1.0. Rows R18 to R25 come from a review of the plan for release 1.2
(sign-off margins), rows R26 to R30 from a review of the plan for
release 1.3 (ECO 1, the counters cleared on read), read against the
requirements, the plan, the released register map, the bridge and slave
RTL and sign-off's notes on ECOs, and rows R31 to R35 from a review of the
plan for release 1.4 (the 148.5 MHz grade), and rows R36 to R41 from a review
of release 1.5's reset change, read against the requirements, the interface
note's resets and the RTL of the change; where a row's covering run is not yet
complete or does not pass, the row says so. Each hazard of S1 to S5 was also brought
back in a copy of the RTL, and its covering run was seen to fail there
(``make review-faults``; the verification notes, Second review cases, seen
to fail).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With tile origins aligned in every row, all four window rows crossed a word and a tile
       boundary on the same pixel. Every fourth command read all four banks, four misses
       came back as 64 beats in a row, and the head waited for each burst (about 0.51
       pixels a cycle).
     - Tiles of source row y start at 64 k + 17 (y mod 4), so the rows cross word boundaries
       on different pixels (one bank read a pixel at unity scale) and enter new tiles about 17
       pixels apart, as separate 16-beat bursts.
     - reference model rate on the workload before the tag unit; bench run ``workload``
       (``FIGURE pixels_per_cycle``)
   * - R2
     - serious
     - One-row tiles cost 1 + 16 abs(s) beats a pixel at a source slope of s rows a pixel. A
       45 degree fold or a ripple with slope 0.1 needs 2.6 beats a pixel or more, far below
       0.6 pixels a cycle.
     - The sustained workload is defined concretely (page curl about a vertical axis, ripple
       with wave fronts along the lines, unity scale). The model tabulates the rate against
       slope and compression. Steep warps are tested for correctness and their rate is a
       documented limit.
     - model table in the reference model notes; bench run ``steep``
   * - R3
     - serious
     - The fill and read collision check was one edge late. A beat on the pins before edge p
       and a command leaving at p both reached the bank at p + 3, and the issue decision was
       made before the beat was in any register, so a row took a stale word.
     - No station on the command path: head at p, lane command register at p + 1, bank read
       at p + 2. The colliding beat is then in the west port register when the issue decision
       for p is made, and its bank is compared with the head's read banks.
     - pipeline protocol model; bench run ``random_warp`` with fills at random alignments
   * - R4
     - serious
     - A slot in use could be chosen as a victim, because a window row holds its current slot
       without a lookup and a command's count fell to zero between reads.
     - References at every lookup that hits or allocates, held by each command until its bank
       read and by each window row while the slot is current. Victims are unreferenced, not
       pending, least recently used.
     - pipeline protocol model; bench runs ``random_warp`` and ``zoom``
   * - R5
     - serious
     - Scan shift reset the lanes. Their reset came from a top-level register that became a
       scan flop, so shifting a 0 through it cleared the lanes' chains.
     - In test mode the lane reset pins follow ``rst_n`` directly.
     - scan shift simulation through every chain
   * - R6
     - serious
     - A core reset with tiles outstanding misaligned every later fill, because the field
       store kept sending the old beats.
     - Requests and beats carry the slot. ``fs_req_flush`` is high through the core reset and
       16 cycles after it. The engine takes no beat then and drops any beat whose slot is not
       the oldest outstanding request.
     - message protocol model; bench run ``resets``
   * - R7
     - serious
     - An AHB reset in the middle of a bridge handshake made the core write zeros, because a
       toggle handshake took the reset as a new request.
     - Four-phase level handshake. Each half is reset by its own reset and by the other's,
       synchronized. The AHB half raises a request only while the synchronized acknowledge
       is low.
     - bench run ``resets`` (AHB reset in each phase of a grid write)
   * - R8
     - moderate
     - The first AHB transfer after ``hresetn`` was lost behind the slave's reset
       synchronizer while ``hreadyout`` was high.
     - ``hresetn`` is released synchronously by the fabric and has no synchronizer. The
       interface gives the first cycle at which each port accepts a transfer after each reset.
     - bench runs ``resets`` and ``both_resets`` (access in the first cycle)
   * - R9
     - moderate
     - The top's area was undercounted. Its fixed storage is 3,800 to 4,200 scan flops,
       85% of the area given to all of its cells.
     - The top is sized from a storage inventory, so the strip is about 0.35 mm tall and the
       die about 4.20 x 1.68 mm. The outline is fixed from measured areas at RTL freeze.
     - first synthesis area report; floorplan target script
   * - R10
     - moderate
     - One top-level scan chain could not hold the top's flops under the 1,500-flop cap, and
       the ``hclk`` flops need a chain of their own.
     - Nine ``clk`` chains and one ``hclk`` chain at the top, plus the lanes' eight. The first
       synthesis counted 10,642 ``clk`` flops at the top, so four chains (2,660 each) were not
       enough either.
     - scan shift simulation; floorplan and scan target script
   * - R11
     - moderate
     - Fetch-only commands took output FIFO credits and produced no pixel, so the engine
       stopped after about 20 lines.
     - A ``nopix`` flag travels with each command. Fetch-only commands take no credit and
       write no output entry.
     - bench runs ``workload`` and ``random_warp`` (many more commands than credits)
   * - R12
     - minor
     - The 14-cycle latency cannot hold under back-pressure.
     - The latency is defined with ``pix_ready`` high and the output FIFO empty. Each waiting
       pixel adds one cycle.
     - bench run ``latency``; latency check on the routed netlist
   * - R13
     - minor
     - SRAM figures were understated: 2P clock to output up to 5.43 ns, ``DIN`` and ``BM``
       hold 1.05 ns at slow, positive ``MEN`` and ``WEN`` setup.
     - Per-pin figures from the Liberty files. Every SRAM output is registered at the pins,
       early clock branches are sized against the enable paths, and hold is repaired at both
       corners.
     - placed and routed timing at slow and fast
   * - S1
     - serious
     - The texel cache was never invalidated between fields. At 64x magnification the source
       area fits in 64 slots, every lookup of the next field hit, and old video was shown.
     - Every tag and every window row's state is made invalid before the first lookup of a
       new field. Pending flags and references of old commands stay until they finish.
     - bench run ``zoom`` (two fields with different source data)
   * - S2
     - serious
     - A field start before the previous field was finished had no defined outcome, so the
       genlocked keyer could take old lines as the top of the new field.
     - At the field start the engine abandons the old field: unrendered lines are skipped, old
       pixels in the pipeline and the output FIFO are discarded, ``OVERRUN`` is set and counted,
       and the new field's pixel 0 is presented first.
     - bench run ``overrun``
   * - S3
     - serious
     - An AHB reset alone cleared the size registers that the running core used, asynchronously
       to ``clk``.
     - The staged and active registers are in the core domain, written through the bridge and
       made active only at a field start after a commit. Only the core reset clears them.
     - bench run ``resets`` (AHB reset in mid-line with a non-default size)
   * - S4
     - moderate
     - Texels outside the source picture were defined by neither side, and a tile at the left
       edge has a negative origin.
     - Request row and origin are signed. The field store returns black with a transparent key
       for every texel outside the picture.
     - bench run ``edges``
   * - S5
     - serious
     - Grid writes between a commit and the field start overwrote the committed grid, so the
       swap took a mixture of two grids.
     - From commit until the swap every grid and staged-register write is answered ERROR and
       changes nothing. Commit pending is readable, and the order at the field start is
       specified.
     - bench run ``swap``
   * - C1
     - serious
     - The lane's banks, stacked flat in the south with a 200 um corridor, left 815 nets to
       cross the stack against 484 tracks (13,607 tracks of overflow at global route).
     - The banks stand upright in pairs from the west edge with 60 um channels, and the
       logic has its own block east of them. Every lane pin moved east (x = 622 to 989 um).
     - runs warp_lane-07 and warp_lane-08; the lane's whole sign-off (warp_lane-10)
   * - C2
     - serious
     - The tag unit's resolve-to-lookup loop and 64-entry compare missed setup by 0.46 ns
       once placed across the strip (27 cells, 2.7 mm).
     - A lookup request register, key copies per quarter of the array, and a queue of up
       to four reads with forwarding of allocations. The protocol models do not contain the
       queue.
     - run warp_top-08; the tag unit's testbench (28 faults); the top-level testbench
   * - C3
     - moderate
     - The victim search picks an approximately least recently used slot (ages stop at 63,
       candidate up to four edges old), not the exact one the plan named.
     - The specification describes the search as built. Victim choice moves only the rate,
       not pixel values.
     - top-level testbench (every pixel); bench run ``zoom``, whose ``wide`` field must request
       no tile twice. The slot order itself is not checked at the ports
   * - C4
     - serious
     - With the lane at 998.88 x 793.80 um and both levels at 52 %, the die came to 4.12 x 1.43
       mm, 2.89:1 against the specification's 2.5:1. Keeping the lane's outline, 2.5:1 would
       have left the strip 37 % full.
     - The lane keeps its netlist and its 52 % and becomes narrower and taller (937.44 x 842.94
       um), and the strip's rows are derived from the top's netlist at 52 %. The die is 3,878.88
       x 1,549.80 um, 2.503:1.
     - runs warp_lane-13 and warp_top-19; the top's layout check (2.5:1 within 1 %, 52 % within
       2 points)
   * - R14
     - serious
     - Spare flops with every input tied, the clock included, break the flow. The top's
       stitch traces each scan flop's clock to ``clk`` or ``hclk`` and stops on a tied one,
       the lane's stitch puts it in a chain that can't shift, both layout checks count scan
       flops outside the chains, and the hook after the tree buffers each tie net as a
       clock. A change that uses such a flop must first hook it to a clock leaf, which
       changes the frozen tree.
     - Each spare flop is made before the stitch, its clock on the ungated ``clk``, its scan
       enable on ``scan_en``, its reset tied inactive and only its data input tied. The tree
       builder balances it and the stitch chains it.
     - scan shift simulation through every chain with the spares in it (both levels); both
       layout checks (spare count, contents, clock from ``clk`` without a gate); sign-off's
       clocks check; runs warp_lane-18 and warp_top-27
   * - R15
     - moderate
     - Source registers "centred between the lanes" at x = 1.95 mm stand at the die's
       middle, while the command pins centre at about 1.71 mm and the weight pins at
       2.24 mm, so the farthest pins would be 1.76 and 1.84 mm away instead of about 1.52 and
       1.54 mm.
     - Each source register stands at the centre of the lane pins that it drives: the head
       register's command bits at 1.71 mm, its offset and pixel bits at 2.36 mm, the
       footprint unit's output register at 2.24 mm. No clone is made.
     - the bus plan's farthest register from its lane pins (run bus-plan-8)
   * - R16
     - moderate
     - Clones in the synthesized netlist (about 128 registers, 8,826 um2) give the strip a
       186th row, since its rows follow that netlist: the die would be 6,026,150 um2 against
       the locked 6,012,000 um2. A clone made after the stitch would share its original's
       scan net, and the layout check's chain walk would stop at the fork.
     - No register is cloned. Repeaters and spares are made in the layout after the
       floorplan and before the stitch. The outline is frozen at 185 strip rows, and the
       row script checks that the netlist still fills them within 2 points of 52 %.
     - sign-off's die area and aspect goals; the top's layout check; the scan shift
       simulation; run warp_top-27
   * - R17
     - moderate
     - A crosstalk factor applied to every net also scales the clock nets, so the capture
       clock moves with the data, and the figure is no longer a bound.
     - The factor applies to data nets only; clock nets, found by the timer from the
       constraints' clocks, keep their extracted coupling.
     - crosstalk bound, seen to fail on parasitics without coupling (run crosstalk-bound-2)
       and with the clock nets scaled (run crosstalk-bound-3)
   * - R18
     - serious
     - A failing net given wider spacing loses its coupling from the extraction, which reports
       coupling only at minimum spacing. The bound then counts the remaining coupling once for
       setup and keeps it as load for hold, and the noise bound sees none, so the check would
       pass whatever the wire still couples.
     - Crosstalk fixes are drivers, layers or routes, shields or placement. A spacing fix counts
       only where an extraction that keeps coupling out to the rule's spacing judges it.
       Release 1.2 uses no spacing fix: the repair on the detailed routes sizes drivers up.
     - crosstalk bound on the release 1.1 layouts with the failing nets named, and the repaired
       nets' coupling before and after (run crosstalk-bound-7); the bound on the release 1.2
       layouts (run crosstalk-bound-8)
   * - R19
     - serious
     - Devgan's metric with only the driver's resistance, and a lumped charge-sharing ratio, are
       not bounds at a far receiver: one 800 um Metal5 step adds about 354 ohm against a
       buf_16's 390, so the figure is low by up to 2x on the lane-crossing nets.
     - Devgan's metric over the net's RC tree from the parasitics, at each receiver, with the
       resistance shared with the driver (its holding resistance included), no charge-sharing
       minimum, capped at the supply. A net across a lane boundary is one tree over both
       levels' parasitics.
     - noise bound (runs noise-bound-1 on release 1.1, noise-bound-2 and noise-bound-10 on the
       release 1.2 working build, all failing) and its bad-input run noise-bound-3. The spare
       flops' resets, the scan-enable and reset trees and the lanes' port wires were fixed at
       their drivers (runs noise-bound-4 to -6). The bus runs that failed, where bits of a bus
       run side by side at minimum spacing, get a repeater partway along in the top's
       detailed-route stage (run record ``runs/warp_top-38-41-noise-repair.rst``); the bound then
       passes on warp_top-41 (run noise-bound-14)
   * - R20
     - serious
     - Lane budgets other than fill, command and weights are the top's delay under the bound
       plus 0.3 ns. Derived again on the 1.2 layouts, they would always leave 0.3 ns, and the
       lane would again take what the top left.
     - The budgets are fixed before the rebuild: fill, command and weights from the repeater
       plan, with its figures measured again on release 1.1 (``scripts/budget_figures.py``; the
       command comes to 2.3 ns, fill and weights stay at 2.2 ns), the other ports at their
       release 1.1 values. The top must keep at least 0.1 ns under the bound on every lane
       port by its own paths; its post-route repair bounds the lanes' scan outputs by their
       budget for that.
     - bus plan and budget check on the release 1.2 layouts (run bus-plan-11; after the noise
       repair run bus-plan-15, least spare +0.131 ns)
   * - R21
     - serious
     - Fill added only to a copy of the GDS is invisible to every timing run, which extracts
       from the database, so its effect would read as zero.
     - Fill goes into a copy of the routed database, which is extracted and timed; what the
       extraction cannot see beyond minimum spacing is bounded from the rules.
     - ``make fill`` on both levels (runs fill-1 on release 1.1, fill-3 and fill-4 on the release
       1.2 working build, fill-5 on the release build), with the bound from the extraction rules;
       its bad-input runs drop the lane's Metal3 fill, or leave the lane's fitted Metal2 pieces
       uncut, and fail. With the lane's Metal2 fill cut to the gaps (run fill-4 on), both filled
       levels pass every density rule (integration notes, "Metal fill and density")
   * - R22
     - serious
     - "No extra margin in the flow" would remove the hold repair targets at the SRAM inputs
       (0.2 ns lane, 0.15 ns top) that release 1.1 added at their cause; without them hold
       failed at -0.015 and -0.016 ns.
     - The rule applies to setup fixes under the bound. The SRAM hold repair targets stay, as
       documented in the physical design notes ("Hold into the SRAMs"); the crosstalk repair
       adds no margin of its own.
     - crosstalk bound hold at fast and sign-off hold on the release 1.2 layouts (runs
       crosstalk-bound-9, warp_lane-24, warp_top-37)
   * - R23
     - moderate
     - Tie cells have no timing arc in Liberty, so a holding resistance "from Liberty" is
       undefined on the spare flops' tied resets, and a default of 0 passes the weakest
       holders.
     - Tie cells' holding resistance from a DC sweep of their SPICE models.
     - noise bound: tiehi 4,194 ohm at slow and 1,694 ohm at fast (chord at the least margin).
       The spare flops' resets failed on it (run noise-bound-1) until each got a tie of its own
       beside the pin (run noise-bound-4)
   * - R24
     - minor
     - The kit ships transistor netlists of the SRAMs, so the fallback to the least
       standard-cell margin need not stand in for their clock and enable pins.
     - SRAM margins from their input stages in the kit's CDL netlists.
     - generated margins table (``make noise-margins``): SRAM clock, enable and write-enable
       pins NML 0.501 V and NMH 0.471 V at slow
   * - R25
     - minor
     - Liberty slews are 20 to 80 % and timing reports a pin's slower edge, so the aggressor's
       ramp is understated.
     - Each aggressor takes its least transition at the corner, divided by 0.6.
     - noise bound (run noise-bound-1)
   * - R26
     - serious
     - A second configuration copied from ``warp_top.toml`` keeps release 1.2's design
       file. The rtl check then compares the ECO netlist with the unpatched register file
       and fails on a read of ``DROP_COUNT``, gate simulation runs the old bench, whose
       ``resets`` run expects ``DROP_COUNT`` to add up across a read, and mutants and
       coverage are drawn from the old RTL.
     - ``signoff/warp_top_eco1.toml`` names ``designs/warp_top_eco1.json``, which names
       the patched copy's RTL and bench under ``build/eco1/src``. ``make eco1-src``
       applies ``eco/eco1.patch`` to a copy of ``rtl/``, ``tb/`` and ``model/``, and CI
       runs it before the ECO's bench step.
     - ``warp_top_eco1`` sign-off: lock, design, bench, coverage (lines 99.73 %, branches
       99.48 %) and mutants (28 of 30) pass on the patched copy (run eco1-bench-1); rtl
       and equiv pass on the ECO netlist (run warp_top_eco1-3)
   * - R27
     - serious
     - The design file already lists twelve runs, and sign-off allows twelve at most, so a
       thirteenth run fails the design check in CI and at release.
     - The new checks go into the existing ``resets`` and ``overrun`` runs of the patched
       bench.
     - design check and bench of ``warp_top_eco1`` with the same twelve runs (runs
       eco1-bench-1 and eco1-bench-3)
   * - R28
     - serious
     - A new run that checks both ``ID`` and the counts fails on release 1.2's RTL on
       ``ID`` alone, so it never shows that the count checks catch write-only clearing.
     - A ``[[fault]]`` in the ECO's configuration patches the ECO's patch back to
       write-only clearing and keeps ``ID`` at 0x5752_0002.
     - faults check of ``warp_top_eco1``: caught by the ``overrun`` run on its
       ``OVERRUN_COUNT`` line (run eco1-bench-2); by hand the ``resets`` run also fails on
       ``DROP_COUNT``, and no ID check fails
   * - R29
     - serious
     - An incremental route of the routed top reruns the router's first passes and moves
       neighbours and clock trunks whatever is marked fixed. The strip's neighbours are
       Metal5 bus runs, so one moved Metal5 segment or Via4 fails the frozen layers.
     - The patch nets are routed in a session loaded from the DEF with every other net
       held as a special net with its own shapes, up to Metal4, and their wiring is
       spliced into the patched DEF (physical design notes, "ECO 1").
     - frozen check of ``warp_top_eco1``: base layers, pins, pin order, outline, clock
       tree and Metal5 up to TopMetal2 with their vias unchanged (runs warp_top_eco1-3 and
       warp_top_eco1-6); 23 nets changed, 21 routed again, no other net touched
   * - R30
     - moderate
     - The core half of the bridge takes a request on its third confirming edge and samples
       the read an edge later, so "after the core has sampled the read" names the wrong
       point for an AHB reset that loses a count.
     - The interface note ("Resets") gives the point in the bridge's handshake: with C the
       first edge at which the core half sees the request, an AHB reset asserted after
       C + 1 loses the count, which is cleared at C + 4; one asserted before keeps it. A
       core reset clears both counts and ``OVERRUN``.
     - patched bench: the ``resets`` run asserts ``hresetn`` at each ``hclk`` edge of a
       ``DROP_COUNT`` read and sees the count both kept and lost (runs eco1-bench-1 and
       eco1-bench-3)
   * - R31
     - serious
     - The grade's synthesis, timed from its constraints, or constraint files that take the
       period as a parameter change inputs that release 1.2's build reads. Make then maps
       release 1.2's top anew with other cell and net names, and ECO 1's script, which cuts
       named nets and wires named spares, fails or makes another patch, while the ECO's
       frozen start follows the rebuilt top and still passes.
     - The grade's settings are its own files and variables (its constraints are generated
       from release 1.3's into the grade's folder, its flow configurations include the
       released ones); shared scripts take the grade's values only from variables whose
       defaults are release 1.3's. Make holds the rebuilt final DEFs of release 1.2's lane
       and top and release 1.3's ECO'd top to checksums recorded at release 1.3, and stops
       on a difference (physical design notes, "Release 1.4").
     - released layouts' check, run from a clean checkout (run released-1: all three
       equal); a lane placement density of 0.62 made the lane's DEF differ and stopped
       make at ECO 1's script (run released-fault-1)
   * - R32
     - serious
     - The locked die leaves 512 um2 of area, and one strip row is 14,662 um2. A timed
       mapping that grows the top's cells by more than about 1 % adds a row (die area goal
       and frozen outline fail) or starts the fixed rows above 52 %; the lane's outline was
       sized the same way.
     - The grade keeps release 1.3's rows and outline. Its synthesized cell area may grow
       only while the start still rounds to 52 % in those rows, and the layout checks
       report that figure for both grade levels. Further speed comes from restructuring,
       placement, layers and sizing.
     - layout checks of both grade levels; die area and aspect goals and the frozen outline
       of ``warp_top_148mhz``
   * - R33
     - serious
     - ``[[retimed]]`` rests what moved registers feed on random runs, so a register moved
       by synthesis in the filter's partial sums is not proved, and the filter proof, which
       compares register by register, loses its points.
     - Registers move only in a patch of the grade's RTL; none was needed. The grade's
       configurations carry no ``[[retimed]]``, and equiv, rtl and the filter and
       multiply-accumulate proofs compare register by register.
     - equiv and rtl of both grade levels (runs warp_lane_148mhz-3 and warp_top_148mhz-5);
       the filter and multiply-accumulate proofs on the grade's netlists
   * - R34
     - moderate
     - Budgets are derived before the lane is built, but closure may move the lane's weight
       pins 0.25 mm toward a new filter region. The farthest lane then gains about 0.1 ns of
       wire, the whole required spare, and the top fails against stale budgets, or the
       budgets are read back from the built lane.
     - The lane's pin places stay as release 1.3's, fixed in the bus plan first, and the
       budgets are derived from the plan at 6.734 ns before the grade's lane is built. A
       later pin move re-derives them and rebuilds both grade levels. The grade's bus plan
       check holds every lane port to 0.1 ns of spare under the crosstalk bound.
     - ``make grade-bus-plan-derive`` and the bus plan check of the grade's layouts (runs
       bus-plan-17 and bus-plan-22; a least spare of 0.2 ns fails, run bus-plan-20)
   * - R35
     - moderate
     - At the same activity per cycle the current rises by 148.5 / 137.5, and the natural
       fix for a drop near 1.5 % is to change the TopMetal2 straps; a frozen table that
       keeps only pins, pin order and outline passes while the chip's straps no longer
       match.
     - The grade's frozen table also holds ``TopMetal2``. The grade's top drops 0.10 % on
       release 1.3's straps.
     - frozen check of ``warp_top_148mhz``: pins, pin order, outline and TopMetal2 with 0
       changes (runs warp_top_148mhz-1, warp_top_148mhz-3 and warp_top_148mhz-5)
   * - R36
     - serious
     - A host writes ``GRID_X[7]`` with no commit pending. At edge X ``hg_valid`` rises and the
       back macro sees MEN = WEN = 1 with the point's address, data and mask; ``rst_n`` falls
       5 ns later. ``hg_*`` and ``grid_front`` clear on ``rst_core_n`` at once, so the macro's
       pins move between X and its write edge X + 1 and it can write zeros, another point,
       the other coordinate or the front buffer.
     - The registers that drive the grid macros take the core reset through
       ``rst_clocked_n``, a synchronous reset from a chain of its own in ``reset_sync``, in
       functional mode, and ``rst_n`` at their reset pins in test mode (microarchitecture
       notes, "Common signals"). A write presented at X completes with the host's data.
     - grid write reset test (``make grid-reset``, ``make grid-reset-148mhz``): fails on
       release 1.3's RTL with 262 pin events while MEN and WEN are high at 7.2727 ns
       (grid-reset-1), passes on release 1.5's (grid-reset-3)
   * - R37
     - serious
     - With the first form of that fix, ``commit_pending`` and the field start register
       still cleared at once. A grid write refused for a pending commit has ``creq_valid``
       high; a reset that clears ``commit_pending`` near the next edge turns
       ``grid_request`` on there, and in silicon each ``hg_*`` bit may load its old or its
       new value, so a mixed address and word are written at the edge after.
     - ``commit_pending`` and the ``rt_field_start`` port register take the same clocked
       reset, so every input of the write port's registers changes only at ``clk`` edges.
     - grid write reset test, check that ``grid_request`` and ``grid_swap`` change only at
       ``clk`` edges: 133 and 20 changes between edges on the first form (grid-reset-2), none
       on release 1.5
   * - R38
     - moderate
     - In the same first form, a grid write refused for a pending commit and answered ERROR
       was written when a core reset came 2 ns after ``creq_valid`` rose, against the
       interface note's "changes nothing".
     - As R37: the pending flag holds the refusal until the clocked reset clears it, after
       ``creq_valid`` has fallen.
     - grid write reset test, refused writes under a pending commit with every word read
       back: 141 mismatches on the first form, none on release 1.5
   * - R39
     - moderate
     - The first form fed ``clocked`` from the reset synchronizer's first stage, which then
       drives two registers; sign-off's reset scheme takes a raw reset only into chains
       whose stages each feed the next register and nothing else.
     - ``clocked`` has a first stage of its own (``clocked_meta``), named in the reset
       crossing's reason.
     - crossing check of ``warp_top`` and ``warp_top_148mhz`` (runs warp_top-49 and
       warp_top_148mhz-11)
   * - R40
     - minor
     - The front macro's enable and address come from ``fetch_active`` and
       ``fetch_address``, which cleared at once, so a core reset during a render fetch moved
       them 3 ns after an edge. No write is presented, and the macro's documents do not say
       what a violated read does to stored words.
     - Both registers take the clocked reset.
     - grid write reset test, pin watch on every pin of both macros at any time: 190 changes
       between edges on the first form, none on release 1.5
   * - R41
     - minor
     - In test mode ``rst_clocked_n`` is held at 1, so ``clocked`` and the synchronous reset
       gating of the registers above can be neither set nor observed in a capture cycle.
     - None. The project runs no fault grading; the gating stays untested in scan, which the
       verification notes list.
     - none (verification notes, "Not checked")
   * - \-
     - rejected
     - The lock check was held to need a locked limits file for each configuration, and the
       ECO's targets to belong in the lock.
     - None. A configuration that includes the locked ``warp_top`` limits passes the lock
       check, and the requirements give an ECO its own configuration with the same limits,
       a frozen table and its own targets.
     - lock check of ``warp_top_eco1`` (run eco1-bench-1)
