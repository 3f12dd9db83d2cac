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

After the fix the mutants check passes its bars (2 of 2 items) in 123 s. Six mutants survive and each is taken up by a
better test:

=========== ====================================== ================================================
Survivor    Place                                  Change
=========== ====================================== ================================================
2           ``mae_upsampler.sv:172``               label tile choice at a tile's first pass inverted
10          ``mae_label_drain.sv:89``              ID macro read enable stuck on
93          ``mae_config_sync.sv:161``             status capture condition stuck on
99          ``mae_sequencer.sv:334``               box memory read enable reset value inverted
102         ``mae_config_sync.sv:148``             status send condition inverted
103         ``mae_config_sync.sv:95``              configuration hold load condition stuck on
=========== ====================================== ================================================
