bind bagot_iotlb core_hit_latency_probe #(.LIMIT(6)) u_core_hit_latency (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .req_valid  ({u_port3.core_req_valid, u_port2.core_req_valid, u_port1.core_req_valid, u_port0.core_req_valid}),
  .req_ready  ({u_port3.core_req_ready, u_port2.core_req_ready, u_port1.core_req_ready, u_port0.core_req_ready}),
  .req_vmid   ({u_port3.core_req_vmid, u_port2.core_req_vmid, u_port1.core_req_vmid, u_port0.core_req_vmid}),
  .req_slot   ({u_port3.core_req_slot, u_port2.core_req_slot, u_port1.core_req_slot, u_port0.core_req_slot}),
  .rsp_valid  ({u_port3.core_rsp_valid, u_port2.core_rsp_valid, u_port1.core_rsp_valid, u_port0.core_rsp_valid}),
  .rsp_slot   ({u_port3.core_rsp_slot, u_port2.core_rsp_slot, u_port1.core_rsp_slot, u_port0.core_rsp_slot}),
  .link_up    ({u_port3.core_link_up, u_port2.core_link_up, u_port1.core_link_up, u_port0.core_link_up}),
  .top_busy   (walk_req_valid | walk_fill_valid | cas_req_valid | cas_rsp_valid | inv_req_valid | inv_done_valid
               | !inv_req_ready)
);
