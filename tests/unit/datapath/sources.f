rtl/mae_window_buffer.sv
rtl/mae_logit_array.sv
rtl/mae_sigmoid.sv
rtl/mae_prob_tile.sv
rtl/mae_sram_64x256.sv
rtl/mae_clock_gate.sv
rtl/models/fakeram7_64x256.sv
tests/unit/datapath/ICGx1_ASAP7_75t_L.sv
tests/unit/datapath/tb_datapath.sv
