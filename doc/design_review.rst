Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it, working by reading and arithmetic.
Rows R1 to R10 come from that review, rows S1 to S4 from a second reading of the plan. Each row gives the failing case,
its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``), and flow runs by their record in ``runs/``.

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
     - A reset of either domain resets both ends of the crossing, and the ring node then sends its committed set
       again. The next list waits at its first beat until it has arrived.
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
