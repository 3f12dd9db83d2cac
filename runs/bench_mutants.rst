Testbench and mutants on the RTL
================================

``signoff run signoff/tisza_mae.toml --only lock,design,bench`` and ``--only mutants`` at commits ``c256cc2`` (bench) and ``d008de1`` (mutants).

The bench's twelve runs pass, together in 69 s of wall time on 6 cores (the build is most of it), and the workload
prints ``FIGURE cycles_per_instance_tile 128``.

Two faults were found and fixed on the way.

* The latency assertion in the top fired at 10 ns in ``test=reset_both``, which starts from a random register state.
  The assertion judged the pipeline before reset had acted. It now waits until the core has been out of reset for 13
  cycles, and that run holds both resets from power-up while its inputs are random.
* The first mutants run stopped before drawing a mutant, because with no mutant on the workload failed on the RTL as
  Yosys reads it::

    error run: with no mutant on, run test=workload of tisza_mae_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL, after: ERROR at 1213.041 ns, clk cycle 1364: label beat differs from the model vectors

  Replacing one unit at a time by its Yosys reading located it in ``mae_inst_ingest``. The variable part-select on the
  left of the coefficient hold register becomes a shift, which is written back as a part-select with a negative base
  that Verilator fills with zeros, so coefficients 0 to 23 were lost. Three fixed part-selects replaced it.

After the fix the mutants check passes its bars (2 of 2 items) in 123 s with six survivors. The registers run then
gained a check that releases frames at every offset of the status crossing and reads ``BUSY`` within the stated lag.
The last mutants run (commit ``1664848``, 188 s) caught 28 of 30 in the whole draw (bar 26) and 17 of 20 in control
logic (bar 14). The surviving mutants and what was found for each:

=========== ========================== ================================================ =====================================
Survivor    Place                      Change                                           Outcome
=========== ========================== ================================================ =====================================
2           ``mae_upsampler.sv:172``   label tile choice flips                          labels unchanged; a waiting tile can
                                                                                        start one cycle later, which the
                                                                                        interface manual leaves open
10          ``mae_label_drain.sv:89``  ID macro read enabled for an empty tile          unused read, data replaced by zeros
93          ``mae_config_sync.sv:161`` status copied every ring cycle                   STATUS arrives sooner, within the
                                                                                        stated lag of up to 8 cycles
100         ``mae_sequencer.sv:334``   box memory read during reset                     unused read
103         ``mae_config_sync.sv:148`` status hold enable inverted                      caught by ``test=registers``
104         ``mae_config_sync.sv:95``  configuration hold reloads while in flight       needs a core clock slower than about
                                                                                        1.7 ns to show; not reachable at 889 ps
=========== ========================== ================================================ =====================================

For survivors 10, 100 and 104 every port output was compared in every cycle of the twelve runs against the design
without the mutant, and was identical. These stay listed as survivors.

After the label-tile hand-over change and its bench runs (commit ``a7e7e49``, ``--only
lock,design,bench,coverage,mutants``, 4 jobs), the bench's twelve runs pass in 255 s, coverage is 99.8% of lines and
branches, and the mutants check caught 29 of 30 in the whole draw (3 proved equivalent, 1 set aside) and 17 of 20 in
control logic, in 356 s. The four survivors are the changes of rows 10, 93, 100 and 104 above, at the same places
(survivor 10 is now at ``mae_label_drain.sv:92``). The label tile choice of row 2 is now caught.

Release 1.1
-----------

The 1.1 bench is main's bench with ``eco/release_1_1.patch`` applied. It was written from the interface manual and the
design review's rows M1 to M14, and the RTL difference was seen once, in a folder comparison, before its cases were
written. On the 1.0 RTL every run that holds a new case fails and the plain 1.0 runs pass. With ``MIN_SCORE`` at 0 the
unchanged 1.0 bench gives identical port traces on the 1.0 and 1.1 RTL in 11 of its 12 runs; in ``test=registers`` the
1.0 bench writes random data to index 5, which 1.1 then commits.

The first mutants run on the 1.1 sources left four survivors, two of them new. Survivor 94 inverts the core end's
capture condition, which synthesis shares between every committed field, so the whole set is taken about two clock
cycles early and no frame ever sees a mix; survivor 106 lets the ring end reload the held set while a transfer is in
flight (1.0's survivor 104 on the other bits). Neither shows at 889 ps. ``test=config+...+min_score_transfer`` now
commits a set and writes back the old one within the first transfer, with ``clk`` at 20 ns, and sweeps the first
record beat over 4 ring phases and 10 clock offsets. Copies of the RTL with each change made by hand fail it::

    min_score_transfer: frame 91 took its first record beat at clk edge 2 after the ring edge that took COMMIT,
      before the transfer could end, and used the new set
    min_score_transfer: commit phase 0: no list used the first commit, so the second replaced it in transfer

In CI at commit ``b7e1689`` (a clean clone, ``make ci``), the 1.1 sources gave:

======================= =========================================================================
Check                   Result
======================= =========================================================================
bench                   16 of 16 items, twelve runs, figures 128 and 128, 276 s
coverage                100% of 1,126 lines and of 592 branches
mutants                 29 of 30 caught (bar 26), 19 of 20 in control logic (bar 14), 402 s
survivors               10 and 102, the unused macro reads of 1.0's survivors 10 and 100
======================= =========================================================================

The transfer sweep rests on the two-stage synchronizer's delay (specification, Clocks and resets) for its bound on the
earliest capture; the interface manual alone gives no such bound.

Release 1.3
-----------

The three tests of release 1.3 (``pass_rate``, ``pending_core_reset``, ``status_resets``) were written from the
interface manual and the specification, and each fails on the RTL of ``438968a`` and passes on that of ``8175171``.
``signoff run --only lock,design,bench,coverage,mutants`` at ``4d8d906`` (main's folder, 4 jobs) gave:

======================= =========================================================================
Check                   Result
======================= =========================================================================
bench                   16 of 16 items, twelve runs, figures 128 and 128, 132 s
coverage                100% of 1,151 lines and of 607 branches
mutants                 29 of 30 caught (bar 26), 18 of 20 in control logic (bar 14), 195 s
survivors               10 and 102 (the unused macro reads above), 93
======================= =========================================================================

Survivor 93 is release 1.0's: the ring end of the status crossing copies the held snapshot on every ``ring_clk`` edge
instead of on a new request. The core end changes the held snapshot only with a request, so the copy differs from the
design's only by arriving up to two ``ring_clk`` cycles sooner, inside the stated lag. After a core reset it could copy
the snapshot from before the reset if the ring end left reset before the core end sent its first snapshot, but the ring
end leaves three ``ring_clk`` edges after the pin and the core end sends on the fifth ``clk`` edge, which comes first at
every clock that the interface manual allows (``clk`` up to 2 ns, ``ring_clk`` from 5 ns). No bench run within those
clocks can tell it from the design, so it stays listed.

