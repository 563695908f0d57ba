rtl/l2c_pkg.sv
rtl/common/l2c_clock_gate.sv
rtl/common/l2c_regfile_128x64.sv
rtl/common/l2c_regfile_64x64.sv
rtl/common/l2c_sram_64x256.sv
rtl/bank/l2c_bank.sv
rtl/bank/l2c_bank_age_update.sv
rtl/bank/l2c_bank_credit_counter.sv
rtl/bank/l2c_bank_evict_order.sv
rtl/bank/l2c_bank_fill_buffer.sv
rtl/bank/l2c_bank_input_queue.sv
rtl/bank/l2c_bank_miss_queue.sv
rtl/bank/l2c_bank_miss_table.sv
rtl/bank/l2c_bank_victim_select.sv
rtl/bank/l2c_bank_wait_buffer.sv
rtl/bank/l2c_bank_walk.sv
models/fakeram7_64x256.sv
models/fakeregfile_128x64.sv
models/fakeregfile_64x64.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/bank/l2c_bank_test.sv
