rtl/ntt_pkg.sv
rtl/ntt_entry_pkg.sv
rtl/ntt_secded_pkg.sv
rtl/ntt_clock_gate.sv
rtl/ntt_stream_fifo.sv
rtl/ntt_secded_encoder.sv
rtl/ntt_secded_decoder.sv
rtl/ntt_sequencer.sv
rtl/ntt_entry.sv
rtl/ntt_ram_bank.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/models/ram_fault_pkg.sv
tests/models/fakeram7_2048x39.sv
tests/unit/ntt_entry_tb.sv
