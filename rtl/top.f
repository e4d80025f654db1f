rtl/cbc_reset_control.sv
rtl/cbc_rename_table.sv
rtl/cbc_request_credits.sv
rtl/cbc_top_request.sv
rtl/cbc_page_tracker.sv
rtl/cbc_fill_fifo.sv
rtl/cbc_fill_dispatch.sv
rtl/cbc_command_queue.sv
rtl/cbc_prefetch_streamer.sv
rtl/cbc_top_draw_table.sv
rtl/cbc_return_skid.sv
rtl/cbc_return_arbiter.sv
rtl/cbc_top_return_select.sv
rtl/henna_cbc.sv
