Design review
=============

The plan of Belfry-CPD was reviewed twice against its requirements before
design work, by working concrete cases through it. Each row below is a fault
that a case showed, with the fix that the specification now carries and the
test or run that covers it. None of the fixes eases a requirement. Whether each covering
test or run has passed on the design as it stands is in the README's
results and in the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A 32-bit page streams into one lane at one write a cycle while the
       lane needs a decode read every fourth cycle. A forward-only write bus
       either loses a write or starves the decoder for most of a page.
     - Decode reads win the lane port. Each lane has a one-beat write
       holding register and a ready back to the ingress.
     - bench run ``test=workload`` (ingress streaming, rows per 1000 cycles)
   * - R2
     - serious
     - A lane whose window is full gets its pop in the cycle after release
       and overwrites the slot-1 word of the released pair before it is
       read, or in the same cycle, which the register file does not define.
     - The pop returns only after both slots and the flags of the released
       pair are registered. A location is never read and written in one
       cycle. ``bank_ram`` has a project model with the macro's ports.
     - assertion in ``row_bank``; bench runs ``test=stall`` and
       ``test=interleave`` (a lane 128 rows ahead)
   * - R3
     - serious
     - A group of 1,001 rows: row 1,000 waits for row 1,001 in every lane's
       pair register and is never released.
     - The group's last row closes its pair with a flagged padding half,
       released as one row with ``row_tlast``.
     - bench run ``test=groups`` (groups of 1, 127, 128, 129 and an odd
       final group)
   * - R4
     - serious
     - The group's row count was a register loaded only when idle, so the
       count of the final group cannot be set while the next pages stream.
     - The page header carries the group-last flag.
     - bench run ``test=groups``
   * - R5
     - minor
     - A 4 KB page fills the lane buffer and the next page waits about 262
       cycles at every page boundary.
     - Pages are at most 2 KB and the lane buffer holds two.
     - bench run ``test=workload``
   * - R6
     - serious
     - A 1-bit column of very long pages and a 32-bit column of short pages
       sent round robin: one lane's next page blocks the shared ingress
       while the other lane waits behind it. An overlong page without
       ``pg_tlast`` locks the buffer the same way.
     - Pages enter in first-row order and may interleave. An overlong or
       malformed page is dropped to its ``pg_tlast`` and counted.
     - bench runs ``test=interleave`` and ``test=errors``
   * - R7
     - serious
     - A toggle-based apply: a fabric reset alone clears the toggle, which
       the core takes as a new apply of a cleared table. A counter read
       during a core reset holds ``ahb_hreadyout`` low for the whole reset.
     - Four-phase level handshakes that a reset on either side returns to
       idle without an edge. An AHB access to core state during a core
       reset ends with ERROR. A core reset leaves the shadow invalid until
       the next apply.
     - bench runs ``test=apply``, ``test=reset_core`` and
       ``test=reset_fabric``
   * - R8
     - serious
     - The first NONSEQ right after ``hresetn`` rises completes with OKAY
       while the slave is still held in reset, and is lost.
     - The address phase is captured in flops without reset, and
       ``ahb_hreadyout`` is held low in that data phase until the fabric
       reset has released.
     - bench run ``test=reset_fabric``
   * - R9
     - serious
     - A lane's clock gate is enabled by state that resets to 0, so from a
       random start its flops see no edge during reset and keep random
       valid bits.
     - Every clock gate's enable is ORed with its domain's reset.
     - gate-level simulation from random starts (sign-off ``gatesim``)
   * - R10
     - serious
     - ``core_rst_n`` falls between edges, and a synchronously reset
       ``pg_tready`` behind a registered reset copy accepts beats for up to
       three edges that the cleared ingress drops.
     - ``pg_tready`` and ``row_tvalid`` are ANDed with the reset
       synchronizer's output, and ``pg_tready`` rises only after every reset
       copy has released.
     - bench run ``test=reset_core`` (edge counts of the reset table)
   * - R11
     - serious
     - With the north midpoint required to fall in an SRAM channel, the SRAM
       row ends 4.4 um from the east edge, too little for the banks.
     - The rule is dropped; the clocks cross the SRAMs on M5 to M7. The row
       starts near the west edge and leaves an east strip.
     - first floorplan, east strip width in the floorplan document
   * - R12
     - minor
     - The pop had two registers, and the crossbar register and prefetch
       FIFO were left out of the 7-cycle latency.
     - One pop register, copied for each lane. Every register counts in the
       latency.
     - lane latency table in the specification; bench run ``test=workload``
   * - R13
     - minor
     - A 60 ps early macro clock tap at SS shrinks to about 35 ps at FF,
       leaving 11 ps of hold at the macro inputs.
     - The tap is at least 40 ps at FF, and registers beside the macro pins
       drive every input.
     - flow clock report (macro tap lead at FF); sign-off ``slack`` (hold
       at FF)
   * - R14
     - serious
     - A port register behind two gates, a buffer and a leaf reaches 360 ps
       of insertion with derate, over the 350 ps limit.
     - One level of clock gating, and a stage budget derived from the tree
       that the settings build: a root and at most eight levels, a gate in
       place of one of them.
     - ``make clock-stages`` (insertion at SS, TT and FF, depth, and the
       stage budget at SS)
   * - R15
     - serious
     - Gated branches under an own trunk are not balanced, so port
       registers 236 um apart miss the port-register window.
     - Port registers are not gated, the tree builder balances the gated
       branches against the free ones, and port skew is checked at the
       first tree.
     - clock tree run (sign-off ``clocks``)
   * - R16
     - serious
     - A synchronous reset on every flop adds a gate to each datapath flop
       and a huge reset net, about 57,000 instances before tree and repair.
     - Only control state is reset. Instances are counted at the first
       synthesis with scan and reset in.
     - first synthesis (instance count in the run table)
   * - R17
     - minor
     - The 740 ps cycle budget left out the derate on the unshared tree and
       the derated clock-to-output.
     - About 690 ps of raw delay a cycle, and the pipeline is planned on it.
     - placed timing at SS

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A 1-bit column's first page covers thousands of rows. The DMA sends
       its first beat, two whole pages of a 32-bit column, the first beat of
       that column's third page, and only then the rest of the long page.
       The third page waits at the head of the ingress for a free half, the
       32-bit lane waits for the 1-bit column's rows, and the block hangs,
       though first rows are in order.
     - A second ordering rule for the sender: a column's page may start only
       after the last beat of every page whose first row precedes the first
       row of that column's previous page.
     - bench run ``test=interleave`` (the sequence at the rule's limit);
       the model's ordering checker
   * - S2
     - serious
     - A column's second page is dropped as malformed. The merge counts
       pairs only, so it pairs that column's third page with the other
       columns' second, and every later row is wrong but looks valid.
     - A malformed page sets a sticky ERROR state: every later beat is
       discarded, the lane stops after its last good row, and no later row
       is released. Only a core reset clears it.
     - bench run ``test=errors``
   * - S3
     - serious
     - Software changes a column's width while an apply waits for the core
       to go idle. The core copies the table in the cycle of the update and
       captures a mix of old and new bits, which reads back correctly. A
       fabric reset during the copy does the same.
     - COLUMN writes get ERROR while an apply is pending. The core marks the
       loaded shadow valid only if the synchronized request is still high
       three cycles after the load.
     - bench runs ``test=apply`` and ``test=reset_fabric``
   * - S4
     - serious
     - An asynchronous assertion of ``core_rst_n`` took ``pg_tready`` and
       ``row_tvalid`` low between edges, inside the neighbours' setup and
       hold window.
     - The reset synchronizer synchronizes assertion as well as release, and
       the port gating uses its output, so the ports change only after a
       clock edge.
     - bench run ``test=reset_core`` (asynchronous reset timing, edge
       counts); port timing at sign-off

Closure
-------

These rows come from the closure of the first signed-off layout (run r28):
its reports, a trial of the tree and the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - The planned stage budget assumed a root, a two-level trunk, one
       branch, a gate and two leaf levels. The tree builder needs seven or
       eight levels for 13,394 sinks at a 34 ps slew, so the trunk, branch
       and leaf shares ran over while the total met 350 ps. A trunk placed by
       query left the taps 50 ps apart and the mean at 370 ps.
     - The budget follows the tree that the settings build, level by level,
       and the check holds every register to eight levels.
     - ``make clock-stages``; run r29 (trunk trial)
   * - C2
     - serious
     - Hold at FF signed off at 7.8 ps, and routing took 8.4 ps from a
       repaired path into a register behind a clock gate. Flat timing of
       four copies reads a block's hold a few ps worse.
     - The specification keeps 10 ps of hold at FF. Hold is repaired to
       16 ps at the hold stage and to 14 ps by an ECO stage on the
       extracted routed layout.
     - sign-off ``slack`` (hold at FF in both modes); runs r30 and r31
   * - C3
     - minor
     - The sign-off power of 83.9 mW at TT showed 61.9 mW of macros against
       19 mW of estimates: the estimate is added to a placeholder Liberty
       power that clocks every macro pin at every edge.
     - The integration notes budget the block with the macros at the
       estimates and give the sign-off figure as an upper bound, and the IR
       drop as pessimistic.
     - ``scripts/macro_power.py`` (record r28-macro-power)
   * - C4
     - serious
     - A timing view written with the port driver counts it into every arc,
       and one written with several corners loaded gets the slow
       clock-to-output at FF, which hides hold at the chip.
     - Each corner's view is written in a session of its own, from an SDC
       without ``set_driving_cell``, and compared with the routed block.
     - ``make views`` (view check at SS and FF, abstract check)
   * - C5
     - serious
     - Six columns at odd widths from 17 to 31 were seen to lose a cycle at
       a page boundary, and the specification did not say how early the
       DMA engine must stage a page for one row a cycle to hold.
     - The specification stages each next page no later than 32 rows ahead
       of the row port, and the reference model gives each page's deadline.
     - boundary check at the end of bench run ``test=workload`` (widths 17
       to 31 odd, 1, 16 and 32, pages staged at the deadline); model tests
   * - C6
     - minor
     - Ten mutants survived the bench in run so-mut (four of 30 over all
       modules, six of 20 in control logic), among them the AHB read data
       bit 21 of a counter that never passed 2^21, a decoder look-ahead term
       and a value mask term that no case told apart.
     - The last bench run also carries ``page_turns`` (page sets of one
       column on every lane, held to one row a cycle) and ``long_count``
       (2^21 discarded beats, read back from BEATS_DISCARDED). The value
       mask term is proved equal to the original. The survivors left are
       listed with their reasons.
     - sign-off ``mutants`` (run so-mut2); ``python3
       scripts/prove_value_mask.py --self-test`` in ``make check-scripts``;
       record "Mutant survivors of the RTL freeze"

ECO 1
-----

These rows come from the review of the plan for ECO 1, which was to hold
the row rate at page boundaries as a functional ECO on the 1.0 layout. The
ECO was not made (records r34 to r37 and r40), and its scripts left the tree
after commit e725ba9. E1, E2 and E3 went with the ECO, since release 2.0 is
laid out anew and builds its clock tree, chains and netlist from the RTL.
E4 and E5 still apply to 2.0, 3.0 and 3.1, with the covering runs named below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - A new flop on its clock gate's output net sits above one to three
       buffer levels of the branch, so it is clocked up to about 100 ps early
       at SS and 58 ps at FF. An ungated new flop has no net at all, and a
       rerouted leaf moves the clock of every sink on it.
     - A new flop joins the leaf net of the nearest register under the same
       gate, or of the nearest ungated register, and is placed beside it.
       Setup and hold are repaired on the extracted layout for every path at
       a register of a touched net, and the clock stage check runs on the ECO
       layout.
     - went with the ECO (``flow/eco1.tcl`` at e725ba9, passed on a test
       patch only)
   * - E2
     - serious
     - New flops lengthen the chains over the lanes, a removed flop cuts its
       chain, and new scan links get no shift hold repair, so the balance
       rule and the shift simulation against 1.0's chain report fail.
     - Removed flops are bypassed, chain ends move until the eight chains
       lie within one flop, a chain report is written for the ECO layout,
       and shift hold at FF is repaired on every changed link.
     - went with the ECO (``flow/eco_chains.tcl`` at e725ba9, passed on a
       test patch only)
   * - E3
     - serious
     - A page-turn fix changes the enables of the decoder's slot-word clock
       gates. Replacing only the registers' cones keeps 1.0's enables, so
       equivalence fails and the netlist still loses the cycle.
     - Every clock gate enable is an endpoint of the patch like a register
       input; the gate and its branch stay, and no gate is added.
     - went with the ECO (``make eco1-patch`` at e725ba9, r35); in 2.0 the
       gate enables come from synthesis, and sign-off ``equiv`` proves them
   * - E4
     - serious
     - A fix that needs more than 32 rows of lead would pass a bench that
       stages pages at a new, later edge, while the chip's DMA engine, built
       to 1.0's rule, still loses cycles.
     - 1.0's staging rule is the bar, and the bench stages every next page at
       1.0's latest edge. The rule may change only to allow later staging.
     - applies to 2.0: bench run ``test=boundary`` stages every next page at
       1.0's latest edge (r34: 997 on the 1.0 RTL; r44: 1000 on 2.0, 998 on
       1.0 with the longer run); applies to 3.0: its class of staged pages
       behind a streamed column holds the same rule with another column's
       beats waiting in the ingress (r53: 999 on 2.1's RTL, 1000 on 3.0's;
       r57); applies to 3.1: its class of pages streamed whole into their
       latest edge holds the rule with up to three earlier beats of the
       page's own in the ingress (r59: 999 on 3.0's RTL; r60, r61 and r65: 1000
       on 3.1's)
   * - E5
     - serious
     - Several hundred new passes at the end of the workload run would
       outweigh its rows, so power and IR drop would be taken on other
       activity, and every bench, gate-level and mutant run would grow.
     - The new passes go into a run of their own, limited to the classes and
       trial seeds that lost cycles; the full sweep is a bench test outside
       CI and sign-off.
     - applies to 2.0: bench run ``test=boundary`` beside a workload run
       that no longer holds the boundary passes (r44); the full sweep by
       ``make boundary-sweep`` (r43, r44, r47; on 3.0's RTL in r57, on 3.1's
       in r65)

Release 2.0
-----------

These rows come from the review of the plan for release 2.0, which takes the
ECO 1 fix into the RTL and lays the block out again inside 1.0's outline and
pins.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - A re-timed write path whose port decision drives the SRAM's inputs
       directly meets the macro taps, which run about 70 ps early at SS: a
       request path with 1.0's 38 ps of slack ends at about -32 ps at the
       macro pin.
     - The decision still ends at the address, chip enable and write enable
       registers beside the macro pins. The write data register loads the
       next pending half every cycle from the registered pending count, so
       its select no longer follows the request.
     - commit ae8d87c, on the placed timing of r45 (address and write data
       registers among the worst endpoints); r46 (none among the 40 worst
       on the routed layout); sign-off ``slack`` (r47)
   * - D2
     - serious
     - A change of the lane buffer makes a hybrid page at width 30 lose a row
       at a page turn. The sweep measured the RTL before that change, the
       boundary run holds only width 31, and 2.0 would ship the loss.
     - The boundary run holds hybrid widths 29 to 32, and the full sweep runs
       again on the final RTL, where 1000 is a condition of release.
     - bench run ``test=boundary`` (r44); ``make boundary-sweep`` on the
       released RTL (r47)
   * - D3
     - minor
     - The locked boundary goal lands before the bench change, so either no
       run prints the figure or the workload run's old check prints 1000
       where r34 measured 997.
     - The goal is copied into the project in the commit that adds the
       boundary run and the RTL change and takes the figure off the workload
       run.
     - commit d7c7ded; sign-off ``lock`` and ``goals`` (r47)
   * - D4
     - minor
     - After the first step ``signoff/pending`` is empty while 1.0's row rate
       miss is known, and views of unsigned 2.0 RTL could be handed to the
       chip.
     - The row ``boundary_rows_per_kcycle`` stays in ``signoff/pending`` from
       the first step until 2.0 closes it, and the README sends the chip to
       1.0's commit and views until release.
     - commits 5bfa966 to the release commit; ``signoff/pending`` and the
       README of the release (r47)
   * - D5
     - minor
     - Removing every ECO 1 target and script also removes the sweep, which
       the release needs.
     - The sweep stays as ``make boundary-sweep``, runnable on the current
       RTL and on 1.0's RTL from its commit.
     - ``make boundary-sweep`` (r43 on 1.0's RTL, r44 and r47 on 2.0's)
   * - D6
     - minor
     - A mutant that returns the new read decision to 1.0's timing gives
       correct rows and 997; a run that only prints the figure lets it
       survive.
     - The boundary run fails on any lost cycle that the specification does
       not allow, class by class.
     - bench run ``test=boundary`` (r44: 1.0's decision at nullable page
       starts gives 999 and fails seven classes)
   * - D7
     - minor
     - A new tree 20 ps later than 1.0's moves all four copies against the
       DMA and filter engines, costing setup on ``row_`` and hold on ``pg_``
       at the chip.
     - The mean core insertion stays within 10 ps of 1.0's at SS and FF; a
       larger shift is listed, and the integration notes give the amount.
     - ``make clock-stages`` (``--release-mean``, self-test at -9.5 and
       +11.0 ps; r45 measured +13.1 ps before the tree was mended; r46,
       r47)


Release 2.1
-----------

These rows come from the review of the plan for release 2.1, which serves
byte and halfword reads and reads ID version 0x03 by a metal-only change on
2.0's spare cells.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - With M1 among the held layers of ``[frozen]``, the first used spare
       fails the check: its output has no via in 2.0, and the new V1 via
       counts as a shape on M1, V1 and M2.
     - ``[frozen]`` holds V4 to M9 only. M1 and the base layers are held by
       a per-layer comparison with 2.0's GDS, which fails on any change
       outside V1 to M4, and each new V1 via keeps its M1 enclosure inside
       the pin.
     - ``make eco2-masks`` (self-test on a changed M1 and an added M5 shape;
       r50 and r51: M1 unchanged, V1 to M4 change); sign-off ``frozen``
       (r50, r51)
   * - F2
     - serious
     - Destroying and rerouting a net on M2 to M4 removes its wiring above
       M4, and an AHB port net cannot route below M5, so the fallback would
       put the M5 straps and the trunk's layers on the mask list.
     - The change script logs each touched net's layers and takes only
       sources that lie within M1 to M4 and are no port nets, and the whole
       touched net is rerouted there. A net with wiring above M4 would keep
       its shapes and gain a branch, and the script stops rather than cut
       one.
     - ``scripts/eco2_plan.py`` (the list of touched nets and their layers
       in r50); ``scripts/check_held_wires.py`` (self-test on a touched net
       routed on M5)
   * - F3
     - serious
     - A rebuild of 2.0 after a tool update or at another thread count
       differs from the 2.0 that the chip took, every check still passes,
       and the new masks no longer fit the base layers.
     - The committed digest of 2.0's layers and placement is the reference.
       The change stops when the rebuilt 2.0 differs from it, and the mask
       comparison runs against it.
     - ``make eco2-reference`` (the second clean build of e57c7ff equal to
       the table; the self-test fails on a changed layer); r51
   * - F4
     - serious
     - A narrow read of a counter while the core is in reset would get OKAY
       if only the size check were patched, while its word read gets ERROR.
     - A narrow read gets exactly the response, wait states and data of a
       word read to the same address in the same state, and the bench
       compares each narrow read with such a word read.
     - the AHB run of the 2.1 bench (r49: it fails on 2.0's RTL and passes
       on 2.1's RTL and routed netlist)
   * - F5
     - minor
     - Spare gates are x1, and a NOR2x1 reaches 70 ps of slew at SS at about
       25 um of wire.
     - A net that leaves its group is driven by a spare ``BUFx2`` or
       ``INVx2``, and the sources of the spare inputs are the strongest
       drivers that carry each signal.
     - ``scripts/eco2_plan.py`` stops on a weak driver out of the group;
       sign-off ``electrical`` (r50: 19 pins over on the first layout, none
       after the fix; r51)
   * - F6
     - minor
     - The held layers skip V1 to M4 and the clock tree check compares
       cells, places and sinks, so another net's rewiring on those layers
       goes unseen.
     - The configuration holds ``nets_rerouted`` to the 21 re-pinned nets,
       every other net is compared with its 2.0 wiring, and the clock stage
       and trunk checks run on the 2.1 layout.
     - sign-off ``frozen`` and ``goals`` (r51); ``scripts/check_held_wires.py``
       (107,135 nets held in r51); ``make eco2-own-checks`` (r51)
   * - F7
     - minor
     - The sign-off draws 77 of 384 DRC windows, so the new wiring may go
       unchecked.
     - The router's count on the finished layout is 0, and the record says
       which re-pinned nets the windows cover, with a second draw for the
       rest.
     - ``flow/eco2_finish.tcl`` (0 violations, 0 wiring faults);
       ``scripts/drc_windows.py`` on the draws of r50 and r51
   * - F8
     - minor
     - Halfword reads at offsets 1 and 3 are not legal AHB-Lite transfers,
       and no narrow transfer is held over a fabric reset.
     - Halfword reads at offsets 0 and 2 only, and a narrow read held over a
       fabric reset is tested, with its response in the reset table.
     - the AHB run of the 2.1 bench (r49); interface document, "AHB-Lite
       slave"
   * - F9
     - minor
     - The views read the parasitics of the 2.0 sign-off, so 2.1's views
       would pair 2.0's SPEF with the 2.1 netlist, and the patched bench
       runs only in ``make signoff``.
     - 2.1's views take the extraction of the 2.1 sign-off, and CI runs the
       patched bench too.
     - ``make views`` and ``make handoff`` (r51); ``make ci-eco`` in CI
