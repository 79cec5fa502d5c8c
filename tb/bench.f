rtl/cpc_pkg.sv
rtl/cpc_async_fifo.sv
rtl/cpc_bank.sv
rtl/cpc_bank_queue.sv
rtl/cpc_clock_gate.sv
rtl/cpc_decode.sv
rtl/cpc_dispatch.sv
rtl/cpc_error_unit.sv
rtl/cpc_fault_collect.sv
rtl/cpc_held_table.sv
rtl/cpc_link.sv
rtl/cpc_link_rx.sv
rtl/cpc_link_tx.sv
rtl/cpc_reset_sync.sv
rtl/cpc_sram_128x64.sv
rtl/cpc_sram_256x64.sv
rtl/cpc_sweeper.sv
rtl/cpc_sync.sv
rtl/cpc_tap_capture.sv
rtl/trough_cpc.sv
models/fakeram7_128x64.sv
models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/trough_cpc_tb_pkg.sv
tb/trough_cpc_tb.sv
