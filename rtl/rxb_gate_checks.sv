`ifndef SYNTHESIS
module rxb_macro_port_check (
  input logic clk,
  input logic rst,
  input logic test_en,
  input logic access,
  input logic write,
  input logic pin
);

  // checks from the first known reset on
  // The strobes are known from the first reset edge on, and each check looks back one edge, so the checks start
  // two edges after it.
  logic reset_seen = 1'b0;
  logic settled = 1'b0;
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
    settled <= reset_seen;
    armed <= settled;
  end

  // pin edges against core edges
  // The pin rises in the same time step as core_clk, so its edges are counted apart and compared one core edge
  // later, when the count of the previous edge has settled.
  logic [1:0] rises = '0;
  logic [1:0] rises_before;
  logic [1:0] rose;
  logic       access_before;
  logic       shift_before;

  always @(posedge pin) begin
    rises <= rises + 1'b1;
  end

  always @(posedge clk) begin
    rises_before <= rises;
    access_before <= access;
    shift_before <= test_en;
  end

  assign rose = rises - rises_before;

  assert property (@(posedge clk) disable iff (!armed) access_before |-> rose != 2'd0)
    else $error("%m: access without its clock edge");

  assert property (@(posedge clk) disable iff (!armed) !shift_before && rose != 2'd0 |-> access_before)
    else $error("%m: clock edge without an access");

  assert property (@(posedge clk) disable iff (!armed) shift_before |-> rose != 2'd0)
    else $error("%m: clock edge held back in scan shift");

  assert property (@(posedge clk) disable iff (!armed) test_en |-> !write)
    else $error("%m: write strobe at the macro in scan shift");

endmodule

module rxb_head_queue_check #(
  parameter int DEPTH = 63
) (
  input logic       clk,
  input logic       rst,
  input logic       push,
  input logic       pop,
  input logic [6:0] count
);

  logic reset_seen = 1'b0;
  logic checks_off;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_off = (rst !== 1'b0) | !reset_seen;

  assert property (@(posedge clk) disable iff (checks_off) push && !pop |-> count < DEPTH)
    else $error("%m: push into a full head queue ring of %0d entries", DEPTH);

endmodule

// buffers of the lanes
bind rxb_arr_lane rxb_macro_port_check u_buffer0_check (
  .clk    (clk),
  .rst    (rst),
  .test_en(test_en),
  .access (g_macro[0].u_buffer.u_macro.ce_in),
  .write  (g_macro[0].u_buffer.u_macro.we_in),
  .pin    (g_macro[0].u_buffer.u_macro.clk)
);

bind rxb_arr_lane rxb_macro_port_check u_buffer1_check (
  .clk    (clk),
  .rst    (rst),
  .test_en(test_en),
  .access (g_macro[1].u_buffer.u_macro.ce_in),
  .write  (g_macro[1].u_buffer.u_macro.we_in),
  .pin    (g_macro[1].u_buffer.u_macro.clk)
);

bind rxb_ret_lane rxb_macro_port_check u_buffer_check (
  .clk    (clk),
  .rst    (rst),
  .test_en(test_en),
  .access (u_buffer.u_macro.ce_in),
  .write  (u_buffer.u_macro.we_in),
  .pin    (u_buffer.u_macro.clk)
);

// ports of the table banks
bind rxb_flow_table rxb_macro_port_check u_bank0_read_check (
  .clk    (clk),
  .rst    (rst),
  .test_en(test_en),
  .access (g_bank[0].u_bank.u_macro.ren_in),
  .write  (1'b0),
  .pin    (g_bank[0].u_bank.u_macro.rclk)
);

bind rxb_flow_table rxb_macro_port_check u_bank0_write_check (
  .clk    (clk),
  .rst    (rst),
  .test_en(test_en),
  .access (g_bank[0].u_bank.u_macro.wen_in),
  .write  (g_bank[0].u_bank.u_macro.wen_in),
  .pin    (g_bank[0].u_bank.u_macro.wclk)
);

bind rxb_flow_table rxb_macro_port_check u_bank1_read_check (
  .clk    (clk),
  .rst    (rst),
  .test_en(test_en),
  .access (g_bank[1].u_bank.u_macro.ren_in),
  .write  (1'b0),
  .pin    (g_bank[1].u_bank.u_macro.rclk)
);

bind rxb_flow_table rxb_macro_port_check u_bank1_write_check (
  .clk    (clk),
  .rst    (rst),
  .test_en(test_en),
  .access (g_bank[1].u_bank.u_macro.wen_in),
  .write  (g_bank[1].u_bank.u_macro.wen_in),
  .pin    (g_bank[1].u_bank.u_macro.wclk)
);

bind rxb_flow_table rxb_macro_port_check u_bank2_read_check (
  .clk    (clk),
  .rst    (rst),
  .test_en(test_en),
  .access (g_bank[2].u_bank.u_macro.ren_in),
  .write  (1'b0),
  .pin    (g_bank[2].u_bank.u_macro.rclk)
);

bind rxb_flow_table rxb_macro_port_check u_bank2_write_check (
  .clk    (clk),
  .rst    (rst),
  .test_en(test_en),
  .access (g_bank[2].u_bank.u_macro.wen_in),
  .write  (g_bank[2].u_bank.u_macro.wen_in),
  .pin    (g_bank[2].u_bank.u_macro.wclk)
);

bind rxb_flow_table rxb_macro_port_check u_bank3_read_check (
  .clk    (clk),
  .rst    (rst),
  .test_en(test_en),
  .access (g_bank[3].u_bank.u_macro.ren_in),
  .write  (1'b0),
  .pin    (g_bank[3].u_bank.u_macro.rclk)
);

bind rxb_flow_table rxb_macro_port_check u_bank3_write_check (
  .clk    (clk),
  .rst    (rst),
  .test_en(test_en),
  .access (g_bank[3].u_bank.u_macro.wen_in),
  .write  (g_bank[3].u_bank.u_macro.wen_in),
  .pin    (g_bank[3].u_bank.u_macro.wclk)
);

// arrival head queues
bind rxb_arr_lane rxb_head_queue_check #(.DEPTH(QUEUE_DEPTH)) u_head_queue_check (
  .clk  (clk),
  .rst  (rst),
  .push (queue_push),
  .pop  (queue_pop),
  .count(7'(queue_count))
);
`endif
