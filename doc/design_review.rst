Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it, working by reading and arithmetic.
Rows R1 to R10 come from that review, rows S1 to S4 from a second reading of the plan, and rows H1 to H7 from a separate
reading of the label-tile hand-over (specification, Label-tile hand-over), by reading and arithmetic, before its RTL was
committed. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that
covers it. Bench tests are named by their plusargs (``test=NAME``, and one run may join several as ``test=A+B``), and
flow runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The sequencer resets to idle and closes every clock gate, so gated registers never see the synchronous reset
       and a drain cut mid-tile keeps ``label_valid`` high through reset.
     - high
     - Each unit's reset register is ORed into its clock-gate enables. Ready and valid outputs are ANDed with it.
     - ``test=core_reset``; ``make check-reset-x``
   * - R2
     - A frame with no passes never has a last pass, so the instance port never reopens.
     - high
     - The port reopens when the last tile's scan has ended and every pass has been issued. An empty tile sends its
       own descriptor so that its drain stays in order.
     - ``test=empty``
   * - R3
     - A reset of one domain alone leaves the core and the ring registers with different configurations.
     - high
     - A reset of either domain resets both ends of the configuration crossing, and the ring node then sends its
       committed set again. The next list waits at its first beat until it has arrived.
     - ``test=core_reset``, ``test=ring_reset``
   * - R4
     - The next frame's records overwrite boxes that the last passes still crop with, and a configuration write has no
       single moment at which it takes effect.
     - medium
     - Each pass carries a descriptor from issue. Frame parameters are copied at the frame's first record beat.
     - ``test=config``, ``test=random``
   * - R5
     - Label writes pause at every frame boundary while the next list loads.
     - medium
     - The interface manual bounds the pause at ``6*N + 32`` cycles. The throughput figure is taken within a frame.
     - ``test=gap``
   * - R6
     - Ports keep handshaking during the synchronizer delay, and ring words right after reset are lost.
     - medium
     - The interface manual gives the reset interval of each domain in cycles from its pin, the minimum lengths and
       the ring's quiet time.
     - ``test=core_reset``, ``test=ring_reset``, ``test=reset_both``
   * - R7
     - The later pixel of a window word reaches its operand register a cycle after the earlier one, so the logit
       latency is 12 cycles, not 11.
     - medium
     - The pipeline table counts 12. At most one wire stage may be added.
     - assertion in ``tisza_mae``, active in every bench run
   * - R8
     - A window pair's channel carries 786 nets, and with read pins at the south end the read nets climb past the
       write pins.
     - high
     - Window macros are flipped so that read pins face north, each pair faces one channel of at least 18 um plus
       halos, and M5 to M7 over the macros are left for escape.
     - ``runs/grt_first.rst``: overflow 0, congestion map
   * - R9
     - Clock insertion plus clock-to-output seemed to exceed the label budget.
     - none
     - Port budgets count from the mean clock arrival. Port registers stay on ungated leaves near their pins.
     - sign-off timing: port budgets and port-register skew
   * - R10
     - Round half up as ``(s + 2**(n-1)) >> n`` in 21 bits overflows at large shifts.
     - low
     - ``LOGIT_SHIFT`` is 0 to 15 and the rounding is ``(s >> n) + s[n-1]`` in 22 bits.
     - ``test=extreme``; the model's own test
   * - S1
     - A ring reset during an instance list holds ``inst_ready`` low until the core has the configuration again, and
       the list can never finish.
     - high
     - The core drops its committed configuration on a ring reset but waits for the resend only at a list's first beat.
       A list that has begun finishes with the parameters it copied.
     - ``test=ring_reset``
   * - S2
     - A core reset of minimum length can fall between two ``ring_clk`` edges, so the ring end never sees it and never
       resends the configuration.
     - high
     - The minimum ``rst_n`` length is 24 ``clk`` cycles, which covers four ``ring_clk`` cycles. The ring end is reset
       by the core reset seen through its own synchronizer, and resends after it.
     - ``test=reset_both`` (reset placed in each cycle of a crossing)
   * - S3
     - Two register writes cross separately, so a frame can start with the new shift and the old threshold.
     - medium
     - ``CONTROL.COMMIT`` sends all three parameters as one set. ``STATUS.PENDING`` shows when the core holds it, and
       the interface manual states which frame first uses it.
     - ``test=config``, ``test=registers``
   * - S4
     - The threshold comparison and the sigmoid table's rounding are undefined.
     - medium
     - A pixel passes at or above ``THRESHOLD``. ``T[t] = min(255, floor(256*sigmoid(t/16) + 0.5))``.
     - the model's own test, ``test=workload``
   * - H1
     - The back-end unit bench still connects ``label_free``, and once connected its ownership monitor and its fixed
       pipeline depth fire on a first pass that legally follows or waits for the drain.
     - medium
     - The unit bench watches the new rule on the signals between the units and counts depth from word 0's issue. Its
       one-pass mode fails above 128 cycles a pass.
     - ``make -C tests/unit/backend run``, seeds 1 to 20, and five broken copies that it fails
   * - H2
     - The top-level bench reaches the hazard of a first pass overtaking the drain only by chance, because
       ``label_ready`` is driven at a per-cycle rate and a hold of ten or more cycles is rare.
     - medium
     - Directed runs hold ``label_ready`` low at chosen drain words for 1 to 1,000 cycles, and reset each domain in
       the middle of a run of one-pass tiles.
     - ``test=label_stall``, ``test=handover_reset``, both failing on an upsampler that lets the first pass take the
       word the drain is about to read
   * - H3
     - A first pass that follows a tile that no box meets waits for the drain's pointer, although nothing is read.
     - low
     - None, because it costs throughput only when the drain is behind. The specification states it.
     - ``test=label_stall`` (order 0, 1, 1, 1, stopped at word 20), labels exact
   * - H4
     - After a tile that no box meets, the window of the next tile with passes starts to load only when the last pass
       before has read its own window, and a tile that no box meets waits until its label tile is empty. At full rate
       the label writes pause for up to 76 cycles at 32 lanes and 102 at 16, 102 more for each further such tile in a
       row, and up to 128 for each such tile where the drain is behind.
     - low
     - None, because the label port idles for at most 8 cycles of the pause. The specification derives it and the
       interface manual bounds it at 128 cycles for each such tile.
     - ``test=pass_orders`` prints the pauses
   * - H5
     - The drain's registers now feed the issue stage's hold, the descriptor queue's pop and the 45-bit issue
       register's enable in one cycle.
     - low
     - None needed if it closes. A late permission is safe, so the condition can be registered one cycle earlier if it
       does not.
     - sign-off timing of the routed block
   * - H6
     - During a stall the upsampler's lane registers keep clocking.
     - low
     - None, because a stall happens only while ``label_ready`` is low.
     - not tested
   * - H7
     - The specification did not state why the drain's pointer is unambiguous, and said "read" where a tile that no box
       meets is only counted.
     - low
     - The specification gives both invariants and says "passed".
     - document change

Release 1.1
-----------

The plan for release 1.1 (specification, Release 1.1: minimum score) was read before it was handed on, and its five
faults, rows E1 to E5, were fixed in the plan. The changed sections of the specification and the interface manual were
then read again, by reading and reasoning only, before the 1.1 RTL was written, hunting failing cases in the change;
rows M1 to M14 come from that reading. The 1.1 bench runs (``test=...``) are those of the patched copy of the sources.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Stitching each new flop into the nearest chain puts a ``clk`` flop into chain 15 on ``ring_clk``, a ring flop
       into a core chain, or a flop between the stages of a synchronizer, and the crossing exceptions hide the shift
       hold on that hop.
     - high
     - Each group of new flops joins the chain behind a register of its own clock leaf, never a synchronizer stage.
     - ``make check-scan-shift`` through every chain of the 1.1 netlist; the floorplan check's one clock a chain
   * - E2
     - Repair on the 1.0 extraction times the new nets without wires, against margins of +6.1 ps setup and +7.0 ps
       hold.
     - high
     - The ECO routes the new nets, extracts, repairs in both modes, routes what repair touched, extracts again and
       stops on any negative slack.
     - the ECO stages' slack per mode and corner (run record *Release 1.1*); sign-off ``slack``
   * - E3
     - Repair removes a buffer or upsizes a start cell past its sites, and legalization moves it.
     - high
     - Start cells are marked do-not-touch during repair, buffer removal and cloning are off, and only new cells are
       legalized.
     - sign-off ``frozen`` placement; goals of no cell moved or removed
   * - E4
     - With the 1.1 RTL on main, CI and ``make signoff`` would place 1.1 from scratch, and the start database could not
       be rebuilt.
     - high
     - Main keeps building 1.0. The change is a patch in ``eco/`` applied to a copy under ``build/``.
     - ``make signoff`` from a clean clone signs off both releases
   * - E5
     - Goals from the RTL difference alone miss the hold cells of new hops and port paths, the clock leaves that gain
       sinks and the nets of resized cells.
     - medium
     - The estimate adds stitching, clock connections and 1.0's hold-repair rates, with 50% margin.
     - specification, ECO estimate; sign-off ``goals``
   * - M1
     - A record with the present flag clear but a high score, or present with a low score.
     - none
     - The box memory's present bit is the flag ANDed with the score test.
     - ``test=config+min_score_boundaries+...``
   * - M2
     - A signed compare (0x90 against 0x10), a strict compare (score equal to the minimum), a wrong bit slice, and
       ``MIN_SCORE`` at 255 and 0.
     - none
     - The compare is unsigned and inclusive.
     - ``test=config+min_score_boundaries+...`` (0x7F, 0x80, 0x81, 254, 255, walking bits)
   * - M3
     - A skipped record between two that tie in probability, and a list whose scores do not descend.
     - none
     - The skipped record keeps its index, and each record is tested on its own.
     - ``test=label_stall+...+min_score_orders``
   * - M4
     - A skip made at pass issue would drop the pass that carries first or last of tile, and hang the frame or keep
       stale IDs.
     - none
     - The test is made at the box write, so the hit mask never holds a skipped record.
     - ``test=label_stall+...+min_score_orders`` (first and last record of a tile skipped)
   * - M5
     - 66 records, the first 64 below the minimum and the last two above.
     - none
     - Skipped records count toward the 64. The interface manual says so.
     - ``test=label_stall+...+min_score_orders``
   * - M6
     - A frame whose records all fall below, an empty frame, and twenty all-below frames with ``label_ready`` low.
     - none
     - Such a frame takes the path of a 1.0 frame without present records.
     - ``test=label_stall+...+min_score_orders``
   * - M7
     - A record tested against the neighbouring frame's minimum at a frame boundary.
     - none
     - The test comes at least four cycles after the frame's copy, and the next copy at least two cycles after the
       last box write.
     - ``test=config+...+min_score_commit`` (back-to-back frames with different minimums)
   * - M8
     - A commit in the middle of a list.
     - none
     - The test reads the frame's copy, not the core's committed value.
     - ``test=config+...+min_score_commit``
   * - M9
     - A commit during a transfer that mixes the threshold of one commit with the minimum of the next, which the
       nominal clocks never show.
     - medium
     - The core copy comes from the held set. The bench's commit race covers all four parameters, and one sweep runs
       with ``clk`` at 20 ns, where the capture lands several ring cycles after the request.
     - ``test=config+...+min_score_race``; sign-off ``crossings``
   * - M10
     - A reset of either domain, or both, in the middle of a list and at each cycle of a transfer.
     - none
     - The resend loads the committed minimum with the rest of the set. A frame that has begun keeps its copy.
     - ``test=core_reset+min_score_reset_core``, ``test=ring_reset+min_score_reset_ring``,
       ``test=reset_both+min_score_reset_both``
   * - M11
     - Read-back, unused bits, a write of 256, writes to indices 6, 13, 0x85 and 0xFF, other nodes, and writes at the
       edges of a ring reset.
     - low
     - The index decode is eight bits wide and the register shares the ring reset. The manual says that 256 stores 0.
     - ``test=registers+min_score_registers``
   * - M12
     - The manual's "tile that no box meets" and the frame-parameter sentence did not fit a tile met only by skipped
       records, so the pause bound could be misjudged.
     - low
     - The manual defines such a tile as one in which no record makes a pass.
     - ``test=label_stall+...+min_score_orders`` (pause after a trailing tile met only by skipped records)
   * - M13
     - An 8-bit compare now sits ahead of the box memory's write pin, which 1.0 drove from a flop.
     - low
     - None unless it misses. Its slack is reported by the ECO stage.
     - run record *Release 1.1*; sign-off ``slack``
   * - M14
     - The 1.0 bench never writes index 5 and counts passes from the present flag alone, and the model has no minimum,
       so mutants of the new logic would survive.
     - medium
     - The bench's register model, configuration and pass rule, and the model, carry ``MIN_SCORE``.
     - sign-off ``mutants`` and ``coverage`` on the 1.1 sources, in CI

Release 1.2
-----------

Release 1.2 replaces the clock tree and resizes the hold repair on release 1.1's function (specification, Clock tree).
Rows P1 to P7 come from the plan's own reading and were fixed in the plan before it was handed on. The specification's
Clock tree section, its budgets and the script that builds the top (``flow/clock_tree.tcl``) were then read by a
reviewer new to the work, by reading and reasoning only, before the flow changes landed, hunting failing cases in shift
mode, the ring clock, macro hold, the port registers, the clock gates' enables, OCV and the power figures; rows C1 to
C14 come from that reading, and rows R1 and R2 from the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Gated and ungated registers sit behind different numbers of cells, and only cells that drive nothing could
       equalize them.
     - high
     - A driving stage stands in for the clock gate on every ungated branch, and branch roots are sized to balance.
       Only cells that drive nothing are barred. Leaf skew and the port-register window are judged after the tree is
       built.
     - ``make check-clock-loads``; ``build/flow/4_cts_balance_2.rpt`` and ``4_cts_ports.rpt``
   * - P2
     - A target of 300 ps met only with SLVT clock cells.
     - medium
     - The target is a mean of at most 300 ps with LVT cells, from the estimate.
     - ``make check-clock-insertion`` (fails on SLVT or RVT clock cells and above 300 ps)
   * - P3
     - Main keeps the ECO, so releases 1.0 and 1.1 and release 1.2 share a build and a configuration.
     - high
     - One landing applies ``eco/release_1_1.patch`` to main and removes ``eco/``, the 1.1 configuration and the 1.1
       targets. Releases 1.0 and 1.1 rebuild at ``8f8824d``.
     - CI on that landing; README, Releases
   * - P4
     - The 1.2 configuration drops ``cfg_min_score`` from the crossing list.
     - high
     - The configuration carries the 1.1 crossing list.
     - sign-off ``crossings``
   * - P5
     - The timing models' clock-tree paths shrink with the insertion, and a chip tree balanced to release 1.1's models
       would be off.
     - medium
     - The integration manual gives both releases' figures and says that the chip's tree must be balanced to release
       1.2's models.
     - integration manual, Release 1.2
   * - P6
     - Hold cells, cells that drive nothing and insertion are not measured by sign-off.
     - medium
     - Each is a project check in ``make signoff``. Clock power is a goal on sign-off's ``clock_power_mw``.
     - ``make report-hold-cells``, ``check-clock-loads``, ``check-clock-insertion``; sign-off ``goals``
   * - P7
     - The first clean-clone ``make signoff`` fails ``rebuilt`` and ``record``, because the views and figures change.
     - low
     - The views and the ``--record`` figures are committed and sign-off runs again in the same clone before
       ``--release``.
     - run record *Release 1.2*
   * - C1
     - The mean insertion at SS ends above 300 ps, since the tree builder's one or two levels and the ratio of extracted
       to estimated insertion were taken from the old tree.
     - high
     - Branches of up to 250 registers, balanced to the median of the branch means. The ratio, measured again on
       release 1.2's first routed run, is 0.985, and that run's mean is 304.6 ps: still open, listed in
       ``signoff/pending``.
     - ``make check-clock-insertion`` after the tree and on the final database; run record *Release 1.2*
   * - C2
     - Branches differ by a whole level below the root, more than any root size can make up, and the branch means
       spread by more than 30 ps.
     - medium
     - The script and the specification give the same branch limit, 250. Each branch's distance from the target is
       reported.
     - ``build/flow/4_cts_balance_2.rpt``; ``make report-clock-tree`` (cells from the port to each sink)
   * - C3
     - A port register falls outside 30 ps of the mean at some corner or in shift mode.
     - medium
     - None beyond the balancing, unless it misses.
     - ``build/flow/4_cts_ports.rpt``; sign-off ``clocks`` in both modes at SS, TT and FF
   * - C4
     - Scan hops between branches need hold delay, since a chain takes its leaves in the order that it first reaches
       them, whatever their arrival.
     - high
     - Each chain runs from its latest leaf to its earliest (``flow/scan_order.tcl``), so that a hop between leaves is
       captured no later than it is launched. Shift has 10 ns for setup.
     - ``build/flow/4_cts_chains.rpt``; ``make report-hold-cells`` (cells at a scan input); ``make check-scan-shift``
   * - C5
     - Registers too few for a clone of their own join the gate's largest group, up to 190 um away, arrive late and
       share little clock path with their neighbours.
     - medium
     - They join the nearest region that keeps a clone of the same gate.
     - ``build/flow/4_cts_branches.rpt``; ``make report-clock-tree``
   * - C6
     - A clone's enable, now up to 100 um from its logic and fanned out to every clone, misses setup at SS, since the
       clone's clock arrives about 90 ps before its registers'.
     - medium
     - None unless it misses. Release 1.1's enables had 132 ps of setup slack at least. The second clock-tree attempt's
       global route leaves +1.9 ps at a clone of ``upsampler.lanes_gate``, from ``label_arbiter.rst_q`` through the
       reset's placement buffers: still open.
     - sign-off ``slack`` (setup, func, SS); run record *Release 1.2*
   * - C7
     - Hold into the window macros fails at FF, because their view is typical only and the wire to their clock buffer
       does not speed up at FF as the cells do.
     - high
     - The macro clock pins keep an extra hold uncertainty in the flow, now 10 ps from the measured gap, and the
       post-route repair works on the extraction.
     - sign-off ``slack`` (hold at FF, both modes); run record *Release 1.2*
   * - C8
     - The hold repair keeps a 12 ps margin and the count misses 1,198.
     - high
     - Margins of 4 ps, 10 ps more at the macros and 22 ps more at the chain heads in shift mode, each from a measured
       gap between the repair's parasitics and the extraction (run record *Release 1.2*).
     - ``make report-hold-cells`` (fails above 1,198), ``make report-hold-causes``
   * - C9
     - The clock power stays above 80% of release 1.1's, since the register clock pins stay, the clones' clock pins
       toggle at the full rate and balancing upsizes branch roots.
     - medium
     - The specification estimates the clock power from release 1.1's split and release 1.2's cells.
     - ``make report-clock-power``; sign-off ``goals`` (``clock_power_mw``)
   * - C10
     - Balancing skips a branch whose sinks it cannot find, and its report reads as though every branch were balanced.
     - low
     - Balancing stops on a branch with no register or macro clock pin below it.
     - the clock-tree stage fails
   * - C11
     - Sign-off equivalence fails on the cloned clock gates, since the RTL has one gate where the netlist has several.
     - high
     - None unless it fails.
     - ``signoff run --only equiv`` on the clock-tree stage's netlist; sign-off ``equiv``
   * - C12
     - Shift-only hold paths (``scan_in`` to the first scan input, the last flop to ``scan_out``) are not repaired on
       the extraction.
     - medium
     - The post-route stage repairs shift mode after functional mode (``flow/route_eco.tcl``).
     - sign-off ``slack`` (hold, shift)
   * - C13
     - The ring clock and the crossings change with the new ``clk`` tree.
     - none
     - The crossings' exceptions ignore clock latency, and ``ring_clk`` keeps its own tree.
     - sign-off ``crossings``, ``constrained`` and ``clocks``
   * - C14
     - A tap or stage with no sinks drives nothing.
     - none
     - The check fails on it, and the tree builder adds no dummy loads.
     - ``make check-clock-loads``
   * - R1
     - One post-route repair round leaves misses that its own reroute moves: in the first run, setup -1.8 ps at SS
       through a 103 ps hold buffer on a path with little more slack, and hold -2.6 ps at FF.
     - high
     - Two rounds in each mode, the second only where the first round's extraction misses; a hold buffer of the first
       round only where 10 ps of setup slack stay.
     - ``build/flow/5_3_eco.rpt``; the functional check on the stage's last extraction; sign-off ``slack``
   * - R2
     - On the extracted database the timing repair command estimates again each net that it tries, and reads a miss
       as met: in the release run at ``e5bb06a``, three misses of -4.6 to -1.1 ps at FF were left with no cell added,
       and the functional check failed.
     - high
     - The second round takes the misses from the extraction before any repair command and puts one delay cell
       in front of each endpoint, chosen by its own delay at FF and SS.
     - ``build/flow/5_3_eco_func2.rpt``; the functional check on the stage's last extraction; sign-off ``slack``
   * - R3
     - A whole-block route moves wires that no repair touched, and only the first round repaired slew: in release
       1.4's release run the second round's route took 23 sinks of one 107-sink net 0.2 to 5.8 ps over the 320 ps
       slew limit, no later round looked at slew, and sign-off failed ``electrical``.
     - high
     - A round after the first also runs where the extraction before it breaks a slew or capacitance limit, and
       repairs it with 20% margin; a third functional round; the stage stops if its last extraction breaks a limit
       in either mode (specification, Hold repair).
     - ``build/flow/5_3_eco_func3.rpt``, ``build/flow/5_3_eco_func_electrical.rpt`` and
       ``5_3_eco_shift_electrical.rpt``; sign-off ``electrical``
