// ----------------------------------------------------------------------------
// datapath.f  Sources of the data path bench
// ----------------------------------------------------------------------------
tb/unit/datapath_pkg.sv
rtl/models/fakeregfile_128x64.v
rtl/models/ICGx1_ASAP7_75t_R.v
rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/sram_1r1w_128x64.sv
rtl/ahb_regs.sv
rtl/cfg_sync.sv
rtl/link_pipe.sv
rtl/row_dispatch.sv
rtl/xbar_req.sv
rtl/xbar_ret.sv
rtl/rob.sv
rtl/b_fetch.sv
rtl/chan_if.sv
rtl/spgemm_tile.sv
tb/unit/datapath_pe_stub.sv
tb/unit/datapath_memory.sv
tb/unit/datapath_tb.sv
