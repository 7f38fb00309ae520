rtl/ampdu_pkg.sv
rtl/ba_resolver.sv
rtl/clock_gate.sv
rtl/link_fifo.sv
rtl/link_gated_reg.sv
rtl/reset_hold.sv
rtl/sb_bank.sv
rtl/sb_perf_counter.sv
rtl/sb_rr_arbiter.sv
rtl/sb_system.sv
rtl/seq_alloc.sv
rtl/sram_128x64.sv
rtl/sram_256x128.sv
rtl/top_report_start.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/macros/fakeram7_128x64.sv
tb/macros/fakeram_256x128.sv
tests/resolve_sweep/sweep_link.sv
tests/resolve_sweep/resolve_sweep_tb.sv
