rtl/cbc_pkg.sv
rtl/cbc_clock_gate.sv
rtl/cbc_sram.sv
rtl/cbc_request_queue.sv
rtl/cbc_slot_arbiter.sv
rtl/cbc_pending_write_buffer.sv
rtl/cbc_return_queue.sv
rtl/cbc_bank.sv
