{
 "top": "prx",
 "files": [
  "rtl/bit_sync.v",
  "rtl/reset_sync.v",
  "rtl/clock_gate.v",
  "rtl/cdc_fifo.v",
  "rtl/crc32_d64.v",
  "rtl/usb_crc5.v",
  "rtl/usb_crc16.v",
  "rtl/usb_scrambler.v",
  "rtl/usb_rx_align.v",
  "rtl/usb_rx_link.v",
  "rtl/usb_rx.v",
  "rtl/usb_tx_link.v",
  "rtl/usb_tx_lane.v",
  "rtl/usb_tx.v",
  "rtl/fib_rx_lane.v",
  "rtl/fib_rx.v",
  "rtl/fib_tx_lane.v",
  "rtl/fib_tx.v",
  "rtl/sram_bank.v",
  "rtl/sram_header_queue.v",
  "rtl/packet_buffer_headers.v",
  "rtl/packet_buffer.v",
  "rtl/descriptor_map.v",
  "rtl/proxy_context.v",
  "rtl/proxy_engine.v",
  "rtl/ahb_counter.v",
  "rtl/ahb_regs.v",
  "rtl/prx.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "pcs_clk",
   "period_ns": 8.0,
   "target_ns": 8.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "pcs_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "prx_tb",
  "files": [
   "tb/prx_tb_pkg.sv",
   "tb/usb_partner.sv",
   "tb/far_unit.sv",
   "tb/ahb_master.sv",
   "tb/prx_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=back_to_back",
   "+test=reset_core",
   "+test=reset_pcs",
   "+test=recovery",
   "+test=usb_errors",
   "+test=fiber_errors",
   "+test=flow_control",
   "+test=prefetch",
   "+test=epoch",
   "+test=registers"
  ],
  "defines": [
   "FUNCTIONAL"
  ]
 },
 "spec": "doc/interface.rst",
 "model": null,
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
