// Top of the send-queue context and transmit scheduler: pins, doorbell crossbar, completion router, request FIFO, stations and ring node.
module liffey_txq (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         db0_valid,
  output logic         db0_ready,
  input  logic [31:0]  db0_data,
  input  logic         db1_valid,
  output logic         db1_ready,
  input  logic [31:0]  db1_data,
  input  logic         db2_valid,
  output logic         db2_ready,
  input  logic [31:0]  db2_data,
  input  logic         db3_valid,
  output logic         db3_ready,
  input  logic [31:0]  db3_data,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [31:0]  cpl_data,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [127:0] req_data,
  input  logic [63:0]  ring_in_slot,
  output logic [63:0]  ring_out_slot,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out
);

  localparam logic [4:0] RING_NODE = 5'd1;

  // Station lanes carry valid in their top bit, then the fields in port order.
  logic             core_reset_n;
  logic             ring_reset_n;
  logic [1:0]       reset_east;
  logic [3:0]       bank_reset_n;
  logic             sched_reset_n;
  logic             banks_ready;

  logic [3:0]       bank_db_credit;
  logic [3:0]       bank_cpl_credit;
  logic [3:0]       bank_oc_valid;
  logic [3:0][9:0]  bank_oc_queue;
  logic [3:0][2:0]  bank_oc_code;
  logic [3:0]       bank_oc_released;
  logic [3:0]       bank_act_valid;
  logic [3:0][9:0]  bank_act_queue;
  logic [3:0]       bank_rq_valid;
  logic [3:0][63:0] bank_rq_address;
  logic [3:0][9:0]  bank_rq_queue;
  logic [3:0][3:0]  bank_rq_count;
  logic [3:0][15:0] bank_rq_index;
  logic [3:0][1:0]  bank_rq_owner;
  logic [3:0]       bank_cfg_rvalid;
  logic [3:0][31:0] bank_cfg_rdata;

  logic [3:0]       sched_dq_valid;
  logic [39:0]      sched_dq_queue;
  logic [3:0]       sched_dq_tick;
  logic [3:0]       sched_act_credit;
  logic [3:0]       sched_oc_valid;
  logic [39:0]      sched_oc_queue;
  logic [11:0]      sched_oc_code;
  logic [3:0]       sched_oc_released;
  logic [3:0]       sched_act_valid;
  logic [39:0]      sched_act_queue;
  logic             sched_credit_return;
  logic             sched_cfg_rvalid;
  logic [31:0]      sched_cfg_rdata;

  logic [3:0][12:0] dq_source;
  logic [3:0][12:0] dq_middle;
  logic [3:0][12:0] dq_bank;
  logic [3:0][25:0] oc_source;
  logic [3:0][25:0] oc_middle;
  logic [3:0][25:0] oc_sched;

  logic [3:0]       doorbell_port_valid;
  logic [3:0]       doorbell_port_ready;
  logic [3:0][31:0] doorbell_port_data;
  logic [3:0]       doorbell_taken;
  logic [3:0]       doorbell_head_valid;
  logic [3:0][27:0] doorbell_head_data;
  logic [3:0][1:0]  doorbell_head_route;
  logic [3:0]       doorbell_pop;
  logic [3:0]       doorbell_credits_full;
  logic [3:0]       crossbar_valid;
  logic [3:0][1:0]  crossbar_host;
  logic [3:0][9:0]  crossbar_queue;
  logic [3:0][15:0] crossbar_producer;
  logic [3:0][28:0] db_source;
  logic [28:0]      db_strip2;
  logic [28:0]      db_strip3;
  logic [3:0][28:0] db_bank;
  logic [3:0]       db_credit_station;
  logic [3:2]       db_credit_strip;

  logic             completion_head_valid;
  logic [31:0]      completion_head_data;
  logic [1:0]       completion_head_route;
  logic             completion_pop;
  logic [3:0]       completion_credits_full;
  logic [3:0]       router_valid;
  logic [9:0]       router_queue;
  logic [2:0]       router_count;
  logic             router_error;
  logic [15:0]      router_index;
  logic [3:0][30:0] cpl_source;
  logic [30:0]      cpl_strip0;
  logic [30:0]      cpl_strip3;
  logic [3:0][30:0] cpl_bank;
  logic [3:0]       cpl_credit_station;
  logic             cpl_credit_strip0;
  logic             cpl_credit_strip3;

  logic [3:0][96:0] rq_source;
  logic [3:0][96:0] rq_station;
  logic             rq_west_valid;
  logic             rq_west_second;
  logic [95:0]      rq_west_data;
  logic             rq_east_valid;
  logic             rq_east_second;
  logic [95:0]      rq_east_data;
  logic [97:0]      rq_west;
  logic [97:0]      rq_east;
  logic             request_write;
  logic             request_from_east;
  logic [96:0]      request_merged;
  logic [97:0]      request_entry;
  logic [97:0]      request_port_data;
  logic             request_credit_return;
  logic             request_sent;
  logic             request_sent_west;

  logic             ring_request;
  logic             ring_request_write;
  logic [23:0]      ring_request_address;
  logic [31:0]      ring_request_data;
  logic             core_busy;
  logic             core_answer;
  logic [31:0]      core_answer_data;
  logic             command_write;
  logic [19:0]      command_address;
  logic [31:0]      command_data;
  logic [48:0]      cfg_bus;
  logic [3:0]       cfg_bank_valid;
  logic             cfg_sched_valid;
  logic             cfg_top_valid;
  logic             profile_hold;
  logic [31:0]      top_read_data;
  logic [52:0]      cfg_east0;
  logic [49:0]      cfg_east1;
  logic [3:0][49:0] cfg_bank;
  logic [50:0]      cfg_sched;
  logic [3:0][32:0] rsp_source;
  logic [3:0][32:0] rsp_station;
  logic [32:0]      rsp_strip3;
  logic [32:0]      rsp_sched;
  logic [34:0]      rsp_east_source;
  logic [34:0]      rsp_east;
  logic [4:0]       response_valid;
  logic [31:0]      response_data;

  // RESETS
  txq_reset_sync u_core_reset (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .reset_pin_n (core_rst_n),
    .reset_n     (core_reset_n)
  );

  txq_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .test_mode   (test_mode),
    .reset_pin_n (ring_rst_n),
    .reset_n     (ring_reset_n)
  );

  // Partition resets run through the stations like every other partition input.
  txq_station #(.WIDTH(1)) u_st_rst0_0 (.clk(core_clk), .data_in(core_reset_n), .data_out(bank_reset_n[0]));
  txq_station #(.WIDTH(1)) u_st_rst_east_0 (.clk(core_clk), .data_in(core_reset_n), .data_out(reset_east[0]));
  txq_station #(.WIDTH(1)) u_st_rst1_0 (.clk(core_clk), .data_in(reset_east[0]), .data_out(bank_reset_n[1]));
  txq_station #(.WIDTH(1)) u_st_rst2_0 (.clk(core_clk), .data_in(reset_east[0]), .data_out(bank_reset_n[2]));
  txq_station #(.WIDTH(1)) u_st_rst_sched_0 (.clk(core_clk), .data_in(reset_east[0]), .data_out(sched_reset_n));
  txq_station #(.WIDTH(1)) u_st_rst_east_1 (.clk(core_clk), .data_in(reset_east[0]), .data_out(reset_east[1]));
  txq_station #(.WIDTH(1)) u_st_rst3_0 (.clk(core_clk), .data_in(reset_east[1]), .data_out(bank_reset_n[3]));

  // PORTS OPEN
  // Doorbell and completion ports and the configuration bus wait until every bank has finished its walk and returned all its credits.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      banks_ready <= 1'b0;
    end else if (&doorbell_credits_full && &completion_credits_full) begin
      banks_ready <= 1'b1;
    end
  end

  // DOORBELL FIFOS
  assign doorbell_port_valid = {db3_valid, db2_valid, db1_valid, db0_valid};
  assign doorbell_port_data = {db3_data, db2_data, db1_data, db0_data};
  assign db0_ready = doorbell_port_ready[0];
  assign db1_ready = doorbell_port_ready[1];
  assign db2_ready = doorbell_port_ready[2];
  assign db3_ready = doorbell_port_ready[3];

  // Reserved bits 31:28 of the doorbell word are not stored, and bits 17:16 route the doorbell.
  for (genvar host = 0; host < 4; host++) begin : g_doorbell
    txq_ingress_fifo #(
      .WIDTH     (28),
      .DEPTH     (8),
      .ROUTE_LSB (16)
    ) u_fifo (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .port_open  (banks_ready),
      .port_valid (doorbell_port_valid[host]),
      .port_ready (doorbell_port_ready[host]),
      .port_data  (doorbell_port_data[host][27:0]),
      .taken      (doorbell_taken[host]),
      .head_valid (doorbell_head_valid[host]),
      .head_data  (doorbell_head_data[host]),
      .head_route (doorbell_head_route[host]),
      .pop        (doorbell_pop[host])
    );
  end

  // DOORBELL CROSSBAR
  txq_doorbell_crossbar u_doorbell_crossbar (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .head_valid    (doorbell_head_valid),
    .head_data     (doorbell_head_data),
    .head_route    (doorbell_head_route),
    .pop           (doorbell_pop),
    .credit_return ({db_credit_strip[3], db_credit_strip[2], db_credit_station[1], db_credit_station[0]}),
    .credits_full  (doorbell_credits_full),
    .db_valid      (crossbar_valid),
    .db_host       (crossbar_host),
    .db_queue      (crossbar_queue),
    .db_producer   (crossbar_producer)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_db_lane
    assign db_source[bank] = {crossbar_valid[bank], crossbar_host[bank], crossbar_queue[bank], crossbar_producer[bank]};
  end

  // Banks 2 and 3 sit more than 150 um east of the crossbar.
  txq_station #(.WIDTH(29)) u_st_db0_0 (.clk(core_clk), .data_in(db_source[0]), .data_out(db_bank[0]));
  txq_station #(.WIDTH(29)) u_st_db1_0 (.clk(core_clk), .data_in(db_source[1]), .data_out(db_bank[1]));
  txq_station #(.WIDTH(29)) u_st_db2_0 (.clk(core_clk), .data_in(db_source[2]), .data_out(db_strip2));
  txq_station #(.WIDTH(29)) u_st_db2_1 (.clk(core_clk), .data_in(db_strip2), .data_out(db_bank[2]));
  txq_station #(.WIDTH(29)) u_st_db3_0 (.clk(core_clk), .data_in(db_source[3]), .data_out(db_strip3));
  txq_station #(.WIDTH(29)) u_st_db3_1 (.clk(core_clk), .data_in(db_strip3), .data_out(db_bank[3]));

  txq_station #(.WIDTH(1)) u_st_dbcredit0_0 (.clk(core_clk), .data_in(bank_db_credit[0]), .data_out(db_credit_station[0]));
  txq_station #(.WIDTH(1)) u_st_dbcredit1_0 (.clk(core_clk), .data_in(bank_db_credit[1]), .data_out(db_credit_station[1]));
  txq_station #(.WIDTH(1)) u_st_dbcredit2_0 (.clk(core_clk), .data_in(bank_db_credit[2]), .data_out(db_credit_station[2]));
  txq_station #(.WIDTH(1)) u_st_dbcredit2_1 (.clk(core_clk), .data_in(db_credit_station[2]), .data_out(db_credit_strip[2]));
  txq_station #(.WIDTH(1)) u_st_dbcredit3_0 (.clk(core_clk), .data_in(bank_db_credit[3]), .data_out(db_credit_station[3]));
  txq_station #(.WIDTH(1)) u_st_dbcredit3_1 (.clk(core_clk), .data_in(db_credit_station[3]), .data_out(db_credit_strip[3]));

  // COMPLETION ROUTER
  txq_ingress_fifo #(
    .WIDTH     (32),
    .DEPTH     (4),
    .ROUTE_LSB (0)
  ) u_completion_fifo (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .port_open  (banks_ready),
    .port_valid (cpl_valid),
    .port_ready (cpl_ready),
    .port_data  (cpl_data),
    .taken      (),
    .head_valid (completion_head_valid),
    .head_data  (completion_head_data),
    .head_route (completion_head_route),
    .pop        (completion_pop)
  );

  txq_completion_router u_completion_router (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .head_valid    (completion_head_valid),
    .head_data     (completion_head_data[31:2]),
    .head_route    (completion_head_route),
    .pop           (completion_pop),
    .credit_return ({cpl_credit_strip3, cpl_credit_station[2], cpl_credit_station[1], cpl_credit_strip0}),
    .credits_full  (completion_credits_full),
    .cpl_valid     (router_valid),
    .cpl_queue     (router_queue),
    .cpl_count     (router_count),
    .cpl_error     (router_error),
    .cpl_index     (router_index)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_cpl_lane
    assign cpl_source[bank] = {router_valid[bank], router_queue, router_count, router_error, router_index};
  end

  // Banks 0 and 3 sit more than 150 um from the router in the middle of the strip.
  txq_station #(.WIDTH(31)) u_st_cpl0_0 (.clk(core_clk), .data_in(cpl_source[0]), .data_out(cpl_strip0));
  txq_station #(.WIDTH(31)) u_st_cpl0_1 (.clk(core_clk), .data_in(cpl_strip0), .data_out(cpl_bank[0]));
  txq_station #(.WIDTH(31)) u_st_cpl1_0 (.clk(core_clk), .data_in(cpl_source[1]), .data_out(cpl_bank[1]));
  txq_station #(.WIDTH(31)) u_st_cpl2_0 (.clk(core_clk), .data_in(cpl_source[2]), .data_out(cpl_bank[2]));
  txq_station #(.WIDTH(31)) u_st_cpl3_0 (.clk(core_clk), .data_in(cpl_source[3]), .data_out(cpl_strip3));
  txq_station #(.WIDTH(31)) u_st_cpl3_1 (.clk(core_clk), .data_in(cpl_strip3), .data_out(cpl_bank[3]));

  txq_station #(.WIDTH(1)) u_st_cplcredit0_0 (.clk(core_clk), .data_in(bank_cpl_credit[0]), .data_out(cpl_credit_station[0]));
  txq_station #(.WIDTH(1)) u_st_cplcredit0_1 (.clk(core_clk), .data_in(cpl_credit_station[0]), .data_out(cpl_credit_strip0));
  txq_station #(.WIDTH(1)) u_st_cplcredit1_0 (.clk(core_clk), .data_in(bank_cpl_credit[1]), .data_out(cpl_credit_station[1]));
  txq_station #(.WIDTH(1)) u_st_cplcredit2_0 (.clk(core_clk), .data_in(bank_cpl_credit[2]), .data_out(cpl_credit_station[2]));
  txq_station #(.WIDTH(1)) u_st_cplcredit3_0 (.clk(core_clk), .data_in(bank_cpl_credit[3]), .data_out(cpl_credit_station[3]));
  txq_station #(.WIDTH(1)) u_st_cplcredit3_1 (.clk(core_clk), .data_in(cpl_credit_station[3]), .data_out(cpl_credit_strip3));

  // DECISION LANES
  // Every lane has the scheduler's station and the bank's station and no strip station, so each bank sees the same latency.
  for (genvar bank = 0; bank < 4; bank++) begin : g_status_lane
    assign dq_source[bank] = {sched_dq_valid[bank], sched_dq_queue[10*bank +: 10], sched_dq_tick[bank], sched_act_credit[bank]};
    assign oc_source[bank] = {bank_oc_valid[bank], bank_oc_queue[bank], bank_oc_code[bank], bank_oc_released[bank], bank_act_valid[bank], bank_act_queue[bank]};
    assign sched_oc_valid[bank] = oc_sched[bank][25];
    assign sched_oc_queue[10*bank +: 10] = oc_sched[bank][24:15];
    assign sched_oc_code[3*bank +: 3] = oc_sched[bank][14:12];
    assign sched_oc_released[bank] = oc_sched[bank][11];
    assign sched_act_valid[bank] = oc_sched[bank][10];
    assign sched_act_queue[10*bank +: 10] = oc_sched[bank][9:0];
  end

  txq_station #(.WIDTH(13)) u_st_dq0_0 (.clk(core_clk), .data_in(dq_source[0]), .data_out(dq_middle[0]));
  txq_station #(.WIDTH(13)) u_st_dq0_1 (.clk(core_clk), .data_in(dq_middle[0]), .data_out(dq_bank[0]));
  txq_station #(.WIDTH(13)) u_st_dq1_0 (.clk(core_clk), .data_in(dq_source[1]), .data_out(dq_middle[1]));
  txq_station #(.WIDTH(13)) u_st_dq1_1 (.clk(core_clk), .data_in(dq_middle[1]), .data_out(dq_bank[1]));
  txq_station #(.WIDTH(13)) u_st_dq2_0 (.clk(core_clk), .data_in(dq_source[2]), .data_out(dq_middle[2]));
  txq_station #(.WIDTH(13)) u_st_dq2_1 (.clk(core_clk), .data_in(dq_middle[2]), .data_out(dq_bank[2]));
  txq_station #(.WIDTH(13)) u_st_dq3_0 (.clk(core_clk), .data_in(dq_source[3]), .data_out(dq_middle[3]));
  txq_station #(.WIDTH(13)) u_st_dq3_1 (.clk(core_clk), .data_in(dq_middle[3]), .data_out(dq_bank[3]));

  // OUTCOME LANES
  txq_station #(.WIDTH(26)) u_st_oc0_0 (.clk(core_clk), .data_in(oc_source[0]), .data_out(oc_middle[0]));
  txq_station #(.WIDTH(26)) u_st_oc0_1 (.clk(core_clk), .data_in(oc_middle[0]), .data_out(oc_sched[0]));
  txq_station #(.WIDTH(26)) u_st_oc1_0 (.clk(core_clk), .data_in(oc_source[1]), .data_out(oc_middle[1]));
  txq_station #(.WIDTH(26)) u_st_oc1_1 (.clk(core_clk), .data_in(oc_middle[1]), .data_out(oc_sched[1]));
  txq_station #(.WIDTH(26)) u_st_oc2_0 (.clk(core_clk), .data_in(oc_source[2]), .data_out(oc_middle[2]));
  txq_station #(.WIDTH(26)) u_st_oc2_1 (.clk(core_clk), .data_in(oc_middle[2]), .data_out(oc_sched[2]));
  txq_station #(.WIDTH(26)) u_st_oc3_0 (.clk(core_clk), .data_in(oc_source[3]), .data_out(oc_middle[3]));
  txq_station #(.WIDTH(26)) u_st_oc3_1 (.clk(core_clk), .data_in(oc_middle[3]), .data_out(oc_sched[3]));

  // REQUEST LANES
  // Lanes 0 and 1 merge at a strip station west of the arbiter, and lanes 2 and 3 at a padding station beside it, so every lane reaches the FIFO in two stations.
  for (genvar bank = 0; bank < 4; bank++) begin : g_rq_lane
    assign rq_source[bank] = {bank_rq_valid[bank], bank_rq_owner[bank], bank_rq_index[bank], bank_rq_count[bank], bank_rq_queue[bank], bank_rq_address[bank]};
  end

  txq_station #(.WIDTH(97)) u_st_rq0_0 (.clk(core_clk), .data_in(rq_source[0]), .data_out(rq_station[0]));
  txq_station #(.WIDTH(97)) u_st_rq1_0 (.clk(core_clk), .data_in(rq_source[1]), .data_out(rq_station[1]));
  txq_station #(.WIDTH(97)) u_st_rq2_0 (.clk(core_clk), .data_in(rq_source[2]), .data_out(rq_station[2]));
  txq_station #(.WIDTH(97)) u_st_rq3_0 (.clk(core_clk), .data_in(rq_source[3]), .data_out(rq_station[3]));

  txq_request_merge #(
    .WIDTH (96)
  ) u_rq_merge_west (
    .first_valid     (rq_station[0][96]),
    .first_data      (rq_station[0][95:0]),
    .second_valid    (rq_station[1][96]),
    .second_data     (rq_station[1][95:0]),
    .valid           (rq_west_valid),
    .second_selected (rq_west_second),
    .data            (rq_west_data)
  );

  txq_request_merge #(
    .WIDTH (96)
  ) u_rq_merge_east (
    .first_valid     (rq_station[2][96]),
    .first_data      (rq_station[2][95:0]),
    .second_valid    (rq_station[3][96]),
    .second_data     (rq_station[3][95:0]),
    .valid           (rq_east_valid),
    .second_selected (rq_east_second),
    .data            (rq_east_data)
  );

  txq_station #(.WIDTH(98)) u_st_rq_west_0 (.clk(core_clk), .data_in({rq_west_valid, rq_west_second, rq_west_data}), .data_out(rq_west));
  txq_station #(.WIDTH(98)) u_st_rq_east_0 (.clk(core_clk), .data_in({rq_east_valid, rq_east_second, rq_east_data}), .data_out(rq_east));

  // REQUEST ARBITER AND FIFO
  // Both merge stations carry zeros when empty, so the last merge is a plain OR.
  assign request_write = rq_west[97] | rq_east[97];
  assign request_from_east = rq_east[97];
  assign request_merged = rq_west[96:0] | rq_east[96:0];

  // The bank number joins the local index to give the global queue in bits 75:64.
  assign request_entry = {request_merged[95:64], request_from_east, request_merged[96], request_merged[63:0]};

  txq_request_fifo #(
    .WIDTH (98),
    .DEPTH (24)
  ) u_request_fifo (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write         (request_write),
    .write_data    (request_entry),
    .port_valid    (req_valid),
    .port_ready    (req_ready),
    .port_data     (request_port_data),
    .credit_return (request_credit_return),
    .request_sent  (request_sent)
  );

  assign req_data = {30'd0, request_port_data};

  // REQUEST CHECKS
  // Decisions leave one a cycle and every lane has the same latency, so merged lanes never carry two requests at once.
  // Credits bound the requests in flight to the FIFO's depth. The checks wait for the pin to have reset the stations.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && core_reset_n) begin
      assert (!(rq_station[0][96] && rq_station[1][96]));
      assert (!(rq_station[2][96] && rq_station[3][96]));
      assert (!(rq_west[97] && rq_east[97]));
      assert (!(request_write && u_request_fifo.count == 5'd24 && !u_request_fifo.load));
    end
  end

  txq_station #(.WIDTH(1)) u_st_credit_return_0 (.clk(core_clk), .data_in(request_credit_return), .data_out(sched_credit_return));
  txq_station #(.WIDTH(1)) u_st_sent_0 (.clk(core_clk), .data_in(request_sent), .data_out(request_sent_west));

  // RING NODE
  txq_ring_node #(
    .NODE (RING_NODE)
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in_slot    (ring_in_slot),
    .ring_out_slot   (ring_out_slot),
    .core_in_reset   (~core_reset_n),
    .core_busy       (core_busy),
    .answer          (core_answer),
    .answer_data     (core_answer_data),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data)
  );

  // CONFIGURATION MASTER
  txq_cfg_master u_cfg_master (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .banks_ready     (banks_ready),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .busy            (core_busy),
    .answer          (core_answer),
    .answer_data     (core_answer_data),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .bank_valid      (cfg_bank_valid),
    .sched_valid     (cfg_sched_valid),
    .top_valid       (cfg_top_valid),
    .profile_hold    (profile_hold),
    .top_read_data   (top_read_data),
    .response_valid  (response_valid),
    .response_data   (response_data)
  );

  txq_top_registers u_top_registers (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .access          (cfg_top_valid),
    .write           (command_write),
    .address         (command_address),
    .write_data      (command_data),
    .read_data       (top_read_data),
    .doorbells_taken (doorbell_taken),
    .request_taken   (request_sent_west)
  );

  // CONFIGURATION BUS
  // One eastbound station feeds bank 2, the scheduler and a second station for bank 3.
  assign cfg_bus = {command_write, command_address[15:0], command_data};

  txq_station #(.WIDTH(50)) u_st_cfg0_0 (.clk(core_clk), .data_in({cfg_bank_valid[0], cfg_bus}), .data_out(cfg_bank[0]));
  txq_station #(.WIDTH(50)) u_st_cfg1_0 (.clk(core_clk), .data_in({cfg_bank_valid[1], cfg_bus}), .data_out(cfg_bank[1]));
  txq_station #(.WIDTH(53)) u_st_cfg_east_0 (.clk(core_clk), .data_in({profile_hold, cfg_sched_valid, cfg_bank_valid[3], cfg_bank_valid[2], cfg_bus}), .data_out(cfg_east0));
  txq_station #(.WIDTH(50)) u_st_cfg2_0 (.clk(core_clk), .data_in({cfg_east0[49], cfg_east0[48:0]}), .data_out(cfg_bank[2]));
  txq_station #(.WIDTH(50)) u_st_cfg_east_1 (.clk(core_clk), .data_in({cfg_east0[50], cfg_east0[48:0]}), .data_out(cfg_east1));
  txq_station #(.WIDTH(50)) u_st_cfg3_0 (.clk(core_clk), .data_in(cfg_east1), .data_out(cfg_bank[3]));
  txq_station #(.WIDTH(51)) u_st_cfg_sched_0 (.clk(core_clk), .data_in({cfg_east0[52], cfg_east0[51], cfg_east0[48:0]}), .data_out(cfg_sched));

  // CONFIGURATION RESPONSES
  // At most one target answers a read, so read data are merged by masking each with its valid.
  for (genvar bank = 0; bank < 4; bank++) begin : g_rsp_lane
    assign rsp_source[bank] = {bank_cfg_rvalid[bank], bank_cfg_rdata[bank]};
  end

  txq_station #(.WIDTH(33)) u_st_rsp0_0 (.clk(core_clk), .data_in(rsp_source[0]), .data_out(rsp_station[0]));
  txq_station #(.WIDTH(33)) u_st_rsp1_0 (.clk(core_clk), .data_in(rsp_source[1]), .data_out(rsp_station[1]));
  txq_station #(.WIDTH(33)) u_st_rsp2_0 (.clk(core_clk), .data_in(rsp_source[2]), .data_out(rsp_station[2]));
  txq_station #(.WIDTH(33)) u_st_rsp3_0 (.clk(core_clk), .data_in(rsp_source[3]), .data_out(rsp_station[3]));
  txq_station #(.WIDTH(33)) u_st_rsp3_1 (.clk(core_clk), .data_in(rsp_station[3]), .data_out(rsp_strip3));
  txq_station #(.WIDTH(33)) u_st_rsp_sched_0 (.clk(core_clk), .data_in({sched_cfg_rvalid, sched_cfg_rdata}), .data_out(rsp_sched));

  assign rsp_east_source[34:32] = {rsp_sched[32], rsp_strip3[32], rsp_station[2][32]};
  assign rsp_east_source[31:0] = ({32{rsp_sched[32]}} & rsp_sched[31:0])
                               | ({32{rsp_strip3[32]}} & rsp_strip3[31:0])
                               | ({32{rsp_station[2][32]}} & rsp_station[2][31:0]);

  txq_station #(.WIDTH(35)) u_st_rsp_east_0 (.clk(core_clk), .data_in(rsp_east_source), .data_out(rsp_east));

  assign response_valid = {rsp_east[34:32], rsp_station[1][32], rsp_station[0][32]};
  assign response_data = ({32{rsp_station[0][32]}} & rsp_station[0][31:0])
                       | ({32{rsp_station[1][32]}} & rsp_station[1][31:0])
                       | rsp_east[31:0];

  // SCHEDULER
  txq_sched u_sched (
    .core_clk      (core_clk),
    .core_rst_n    (sched_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[43:40]),
    .scan_out      (scan_out[43:40]),
    .dq_valid      (sched_dq_valid),
    .dq_queue      (sched_dq_queue),
    .dq_tick       (sched_dq_tick),
    .oc_valid      (sched_oc_valid),
    .oc_queue      (sched_oc_queue),
    .oc_code       (sched_oc_code),
    .oc_released   (sched_oc_released),
    .act_valid     (sched_act_valid),
    .act_queue     (sched_act_queue),
    .act_credit    (sched_act_credit),
    .credit_return (sched_credit_return),
    .profile_hold  (cfg_sched[50]),
    .cfg_valid     (cfg_sched[49]),
    .cfg_write     (cfg_sched[48]),
    .cfg_address   (cfg_sched[47:32]),
    .cfg_wdata     (cfg_sched[31:0]),
    .cfg_rvalid    (sched_cfg_rvalid),
    .cfg_rdata     (sched_cfg_rdata)
  );

  // CONTEXT BANKS
  txq_bank u_bank0 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_reset_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9:0]),
    .scan_out    (scan_out[9:0]),
    .db_valid    (db_bank[0][28]),
    .db_host     (db_bank[0][27:26]),
    .db_queue    (db_bank[0][25:16]),
    .db_producer (db_bank[0][15:0]),
    .db_credit   (bank_db_credit[0]),
    .cpl_valid   (cpl_bank[0][30]),
    .cpl_queue   (cpl_bank[0][29:20]),
    .cpl_count   (cpl_bank[0][19:17]),
    .cpl_error   (cpl_bank[0][16]),
    .cpl_index   (cpl_bank[0][15:0]),
    .cpl_credit  (bank_cpl_credit[0]),
    .dq_valid    (dq_bank[0][12]),
    .dq_queue    (dq_bank[0][11:2]),
    .dq_tick     (dq_bank[0][1]),
    .oc_valid    (bank_oc_valid[0]),
    .oc_queue    (bank_oc_queue[0]),
    .oc_code     (bank_oc_code[0]),
    .oc_released (bank_oc_released[0]),
    .act_valid   (bank_act_valid[0]),
    .act_queue   (bank_act_queue[0]),
    .act_credit  (dq_bank[0][0]),
    .rq_valid    (bank_rq_valid[0]),
    .rq_address  (bank_rq_address[0]),
    .rq_queue    (bank_rq_queue[0]),
    .rq_count    (bank_rq_count[0]),
    .rq_index    (bank_rq_index[0]),
    .rq_owner    (bank_rq_owner[0]),
    .cfg_valid   (cfg_bank[0][49]),
    .cfg_write   (cfg_bank[0][48]),
    .cfg_address (cfg_bank[0][47:32]),
    .cfg_wdata   (cfg_bank[0][31:0]),
    .cfg_rvalid  (bank_cfg_rvalid[0]),
    .cfg_rdata   (bank_cfg_rdata[0])
  );

  txq_bank u_bank1 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_reset_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:10]),
    .scan_out    (scan_out[19:10]),
    .db_valid    (db_bank[1][28]),
    .db_host     (db_bank[1][27:26]),
    .db_queue    (db_bank[1][25:16]),
    .db_producer (db_bank[1][15:0]),
    .db_credit   (bank_db_credit[1]),
    .cpl_valid   (cpl_bank[1][30]),
    .cpl_queue   (cpl_bank[1][29:20]),
    .cpl_count   (cpl_bank[1][19:17]),
    .cpl_error   (cpl_bank[1][16]),
    .cpl_index   (cpl_bank[1][15:0]),
    .cpl_credit  (bank_cpl_credit[1]),
    .dq_valid    (dq_bank[1][12]),
    .dq_queue    (dq_bank[1][11:2]),
    .dq_tick     (dq_bank[1][1]),
    .oc_valid    (bank_oc_valid[1]),
    .oc_queue    (bank_oc_queue[1]),
    .oc_code     (bank_oc_code[1]),
    .oc_released (bank_oc_released[1]),
    .act_valid   (bank_act_valid[1]),
    .act_queue   (bank_act_queue[1]),
    .act_credit  (dq_bank[1][0]),
    .rq_valid    (bank_rq_valid[1]),
    .rq_address  (bank_rq_address[1]),
    .rq_queue    (bank_rq_queue[1]),
    .rq_count    (bank_rq_count[1]),
    .rq_index    (bank_rq_index[1]),
    .rq_owner    (bank_rq_owner[1]),
    .cfg_valid   (cfg_bank[1][49]),
    .cfg_write   (cfg_bank[1][48]),
    .cfg_address (cfg_bank[1][47:32]),
    .cfg_wdata   (cfg_bank[1][31:0]),
    .cfg_rvalid  (bank_cfg_rvalid[1]),
    .cfg_rdata   (bank_cfg_rdata[1])
  );

  txq_bank u_bank2 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_reset_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[29:20]),
    .scan_out    (scan_out[29:20]),
    .db_valid    (db_bank[2][28]),
    .db_host     (db_bank[2][27:26]),
    .db_queue    (db_bank[2][25:16]),
    .db_producer (db_bank[2][15:0]),
    .db_credit   (bank_db_credit[2]),
    .cpl_valid   (cpl_bank[2][30]),
    .cpl_queue   (cpl_bank[2][29:20]),
    .cpl_count   (cpl_bank[2][19:17]),
    .cpl_error   (cpl_bank[2][16]),
    .cpl_index   (cpl_bank[2][15:0]),
    .cpl_credit  (bank_cpl_credit[2]),
    .dq_valid    (dq_bank[2][12]),
    .dq_queue    (dq_bank[2][11:2]),
    .dq_tick     (dq_bank[2][1]),
    .oc_valid    (bank_oc_valid[2]),
    .oc_queue    (bank_oc_queue[2]),
    .oc_code     (bank_oc_code[2]),
    .oc_released (bank_oc_released[2]),
    .act_valid   (bank_act_valid[2]),
    .act_queue   (bank_act_queue[2]),
    .act_credit  (dq_bank[2][0]),
    .rq_valid    (bank_rq_valid[2]),
    .rq_address  (bank_rq_address[2]),
    .rq_queue    (bank_rq_queue[2]),
    .rq_count    (bank_rq_count[2]),
    .rq_index    (bank_rq_index[2]),
    .rq_owner    (bank_rq_owner[2]),
    .cfg_valid   (cfg_bank[2][49]),
    .cfg_write   (cfg_bank[2][48]),
    .cfg_address (cfg_bank[2][47:32]),
    .cfg_wdata   (cfg_bank[2][31:0]),
    .cfg_rvalid  (bank_cfg_rvalid[2]),
    .cfg_rdata   (bank_cfg_rdata[2])
  );

  txq_bank u_bank3 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_reset_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[39:30]),
    .scan_out    (scan_out[39:30]),
    .db_valid    (db_bank[3][28]),
    .db_host     (db_bank[3][27:26]),
    .db_queue    (db_bank[3][25:16]),
    .db_producer (db_bank[3][15:0]),
    .db_credit   (bank_db_credit[3]),
    .cpl_valid   (cpl_bank[3][30]),
    .cpl_queue   (cpl_bank[3][29:20]),
    .cpl_count   (cpl_bank[3][19:17]),
    .cpl_error   (cpl_bank[3][16]),
    .cpl_index   (cpl_bank[3][15:0]),
    .cpl_credit  (bank_cpl_credit[3]),
    .dq_valid    (dq_bank[3][12]),
    .dq_queue    (dq_bank[3][11:2]),
    .dq_tick     (dq_bank[3][1]),
    .oc_valid    (bank_oc_valid[3]),
    .oc_queue    (bank_oc_queue[3]),
    .oc_code     (bank_oc_code[3]),
    .oc_released (bank_oc_released[3]),
    .act_valid   (bank_act_valid[3]),
    .act_queue   (bank_act_queue[3]),
    .act_credit  (dq_bank[3][0]),
    .rq_valid    (bank_rq_valid[3]),
    .rq_address  (bank_rq_address[3]),
    .rq_queue    (bank_rq_queue[3]),
    .rq_count    (bank_rq_count[3]),
    .rq_index    (bank_rq_index[3]),
    .rq_owner    (bank_rq_owner[3]),
    .cfg_valid   (cfg_bank[3][49]),
    .cfg_write   (cfg_bank[3][48]),
    .cfg_address (cfg_bank[3][47:32]),
    .cfg_wdata   (cfg_bank[3][31:0]),
    .cfg_rvalid  (bank_cfg_rvalid[3]),
    .cfg_rdata   (bank_cfg_rdata[3])
  );

  // SCAN
  // The top's own chains are stitched in the layout flow.
  assign scan_out[51:44] = '0;

endmodule
