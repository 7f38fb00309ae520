{
    "top"         : "ampdu_top",
    "files"       : ["rtl/ampdu_pkg.sv","rtl/ampdu_builder.sv","rtl/ampdu_link.sv","rtl/ampdu_top.sv","rtl/apb_regs.sv","rtl/ba_resolver.sv","rtl/clock_gate.sv","rtl/core_link_cfg.sv","rtl/core_regs.sv","rtl/core_sat_counter.sv","rtl/desc_ingress.sv","rtl/dispatch_channel.sv","rtl/link_fifo.sv","rtl/link_find_first.sv","rtl/link_gated_reg.sv","rtl/link_state.sv","rtl/link_steer.sv","rtl/reset_hold.sv","rtl/reset_sync.sv","rtl/retry_queue.sv","rtl/retry_receive.sv","rtl/sb_bank.sv","rtl/sb_perf_counter.sv","rtl/sb_rr_arbiter.sv","rtl/sb_system.sv","rtl/sb_xbar.sv","rtl/seq_alloc.sv","rtl/slot_table.sv","rtl/sram_128x64.sv","rtl/sram_256x128.sv","rtl/sram_256x64.sv","rtl/sync_2ff.sv","rtl/top_dispatch.sv","rtl/top_report_start.sv"],
    "inc"         : [],
    "clocks"      : [{
        "port"      : "clk",
        "period_ns" : 1.25,
        "target_ns" : 1.25
    },{
        "port"      : "pclk",
        "period_ns" : 10.0,
        "target_ns" : 10.0
    }],
    "reset"       : {
        "port"   : "rst_n",
        "active" : "low",
        "sync"   : false
    },
    "more_resets" : [{
        "port"   : "presetn",
        "active" : "low",
        "sync"   : false
    }],
    "bench"       : {
        "top"      : "ampdu_tb",
        "files"    : ["tb/macros/fakeram7_128x64.sv","tb/macros/fakeram_256x128.sv","tb/macros/fakeram_256x64.sv","tb/cells/ICGx1_ASAP7_75t_R.sv","tb/ampdu_ref_pkg.sv","tb/ampdu_tb.sv"],
        "inc"      : [],
        "data"     : [],
        "seconds"  : 40,
        "plusargs" : ["+test=workload","+test=reset_core","+test=reset_apb_short","+test=merge","+test=window_refusal","+test=retry_pressure","+test=reuse_disable","+test=oversize","+test=airtime","+test=reports","+test=limits","+test=order_spread"]
    },
    "spec"        : "doc/spec.rst",
    "model"       : "tb/ampdu_ref_pkg.sv",
    "macros"      : ["fakeram_256x128","fakeram_256x64","fakeram7_128x64","ampdu_link"],
    "platform"    : "asap7",
    "flow"        : {
        "config" : "flow/ampdu_top/config.mk",
        "sdc"    : ["constraints/ampdu_top.sdc"]
    },
    "goal"        : {
        "figure"  : "area",
        "claimed" : null
    },
    "lineage"     : {
        "kind"      : "own",
        "documents" : []
    }
}
