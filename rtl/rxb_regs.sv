module rxb_regs
  import rxb_pkg::*;
(
  input  logic                                 pclk,
  input  logic                                 apb_rst,
  input  logic                                 core_clk,
  input  logic                                 core_rst,
  input  logic                                 test_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                          paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 psel,
  input  logic                                 penable,
  input  logic                                 pwrite,
  input  logic [31:0]                          pwdata,
  output logic [31:0]                          prdata,
  output logic                                 pready,
  output logic                                 pslverr,

  input  logic                                 quiet,
  input  logic [NUM_ARR-1:0]                   arr_empty,
  input  logic                                 sweep_busy,
  input  logic                                 table_idle,
  input  logic                                 table_cleared,
  input  logic                                 proto_err_sticky,
  input  logic                                 order_err_sticky,
  input  logic [NUM_COUNTERS-1:0][COUNT_W-1:0] counter_value,

  output logic                                 arr_accept,
  output logic                                 arr_grant_en,
  output logic                                 lookup_en,
  output logic                                 clear_start,
  output logic                                 error_clear,
  output logic [NUM_PROC-1:0][LIMIT_W-1:0]     credit_limit,
  output logic [NUM_PROC-1:0][2:0]             phase_offset,
  output logic [31:0]                          hash_seed
);

  localparam logic [31:0] SEED_RESET = 32'h0;
  localparam logic [NUM_PROC-1:0][2:0] PHASE_RESET = 24'hFAC688;
  localparam logic [LIMIT_W-1:0] LIMIT_RESET = LIMIT_W'(8);

  localparam int STATUS_W = 11;

  typedef enum logic [1:0] {
    STOPPED,
    RUNNING,
    DRAINING
  } run_state_t;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_BLOCK,
    CLEAR_WAIT,
    CLEAR_SWEEP
  } clear_state_t;

  // apb registers
  logic                             enable;
  logic [31:0]                      hash_seed_reg;
  logic [NUM_PROC-1:0][2:0]         phase_offset_reg;
  logic [NUM_PROC-1:0][LIMIT_W-1:0] credit_limit_reg;
  logic                             snapshot_req;
  logic                             table_clear_req;
  logic                             error_clear_req;
  logic [1:0]                       settle;
  logic                             pready_reg;
  logic                             write_accept;
  logic [31:0]                      hash_seed_held;
  logic [NUM_PROC-1:0][2:0]         phase_offset_held;
  logic [NUM_PROC-1:0][LIMIT_W-1:0] credit_limit_held;

  // core state
  run_state_t                       run_state;
  clear_state_t                     clear_state;
  logic                             sweep_busy_prev;
  logic                             core_ready;
  logic                             snapshot_ack;
  logic                             table_clear_ack;
  logic                             error_clear_ack;
  logic [NUM_COUNTERS-1:0][COUNT_W-1:0] snapshot;
  logic [5:0]                       core_status;

  // crossings into the core
  logic enable_sync;
  logic snapshot_req_sync;
  logic table_clear_req_sync;
  logic error_clear_req_sync;

  rxb_sync #(
    .WIDTH(4)
  ) u_core_sync (
    .clk(core_clk),
    .d  ({error_clear_req, table_clear_req, snapshot_req, enable}),
    .q  ({error_clear_req_sync, table_clear_req_sync, snapshot_req_sync, enable_sync})
  );

  // crossings into apb
  logic [STATUS_W-1:0]  status_sync;
  logic                 snapshot_ack_sync;
  logic                 table_clear_ack_sync;
  logic                 error_clear_ack_sync;
  logic                 ready_sync;
  logic                 running_sync;
  logic                 quiet_sync;
  logic                 drained_sync;
  logic                 proto_err_sync;
  logic                 order_err_sync;
  logic                 core_busy_sync;
  logic                 enable_echo;

  rxb_sync #(
    .WIDTH(STATUS_W)
  ) u_apb_sync (
    .clk(pclk),
    .d  ({enable_sync, core_status, core_ready, error_clear_ack, table_clear_ack, snapshot_ack}),
    .q  (status_sync)
  );

  assign snapshot_ack_sync = status_sync[0];
  assign table_clear_ack_sync = status_sync[1];
  assign error_clear_ack_sync = status_sync[2];
  assign ready_sync = status_sync[3];
  assign running_sync = status_sync[4];
  assign quiet_sync = status_sync[5];
  assign drained_sync = status_sync[6];
  assign proto_err_sync = status_sync[7];
  assign order_err_sync = status_sync[8];
  assign core_busy_sync = status_sync[9];
  assign enable_echo = status_sync[10];

  // address decode
  logic [9:0] word;
  logic       sel_ctrl;
  logic       sel_cmd;
  logic       sel_status;
  logic       sel_seed;
  logic       sel_phase;
  logic       sel_limit;
  logic       sel_counter;

  assign word = paddr[11:2];
  assign sel_ctrl = word == 10'd0;
  assign sel_cmd = word == 10'd1;
  assign sel_status = word == 10'd2;
  assign sel_seed = word == 10'd3;
  assign sel_phase = word == 10'd4;
  assign sel_limit = word[9:3] == 7'd1;
  assign sel_counter = word[9:3] == 7'd8 && word[2:0] < 3'(NUM_COUNTERS);

  // access decision
  logic        settled;
  logic        hold;
  logic        pending;
  logic        cmd_busy;
  logic        config_open;
  logic        counter_read;
  logic        snapshot_take;
  logic        respond;
  logic        write_ok;
  logic        write_strobe;
  logic        error;
  logic [31:0] read_word;
  logic [31:0] status_word;

  // Accesses to CMD and the counters wait two cycles after an APB reset, so
  // that an acknowledge still on its way from an abandoned handshake is never
  // taken for a new one.
  assign settled = settle[1];
  assign hold = !settled && (sel_cmd || sel_counter);
  assign pending = psel && !pready_reg && !hold;

  assign cmd_busy = table_clear_req || table_clear_ack_sync || error_clear_req || error_clear_ack_sync || core_busy_sync;
  assign config_open = !enable && ready_sync && drained_sync;
  assign counter_read = pending && sel_counter && !pwrite && ready_sync;
  // The snapshot is read directly from the core domain. It does not change
  // while the acknowledge is 1, and the acknowledge reaches pclk two edges
  // after the capture.
  assign snapshot_take = snapshot_req && snapshot_ack_sync;
  assign respond = pending && !(counter_read && !snapshot_take);

  assign status_word = {25'b0, order_err_sync, proto_err_sync, cmd_busy, drained_sync, quiet_sync, running_sync, 1'b1} & {32{ready_sync}};

  always_comb begin
    write_ok = 1'b0;
    error = 1'b0;
    read_word = '0;
    if (sel_ctrl) begin
      write_ok = pwrite;
      read_word = {31'b0, enable};
    end else if (sel_cmd) begin
      if (!ready_sync) begin
        error = 1'b1;
      end else if (pwrite) begin
        error = (pwdata[0] && (enable || cmd_busy)) || (pwdata[1] && cmd_busy);
        write_ok = !error;
      end
    end else if (sel_status) begin
      error = pwrite;
      read_word = status_word;
    end else if (sel_seed) begin
      error = pwrite && !config_open;
      write_ok = pwrite && config_open;
      read_word = hash_seed_reg;
    end else if (sel_phase) begin
      error = pwrite && !config_open;
      write_ok = pwrite && config_open;
      read_word = 32'(phase_offset_reg);
    end else if (sel_limit) begin
      error = pwrite && !config_open;
      write_ok = pwrite && config_open;
      read_word = 32'(credit_limit_reg[word[2:0]]);
    end else if (sel_counter) begin
      error = pwrite || !ready_sync;
      read_word = snapshot_take ? snapshot[word[2:0]] : '0;
    end else begin
      error = 1'b1;
    end
    if (error || pwrite) begin
      read_word = '0;
    end
  end

  // apb response
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      settle <= '0;
      pready_reg <= 1'b0;
      pslverr <= 1'b0;
      write_accept <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      pready_reg <= respond;
      if (respond) begin
        pslverr <= error;
        write_accept <= write_ok;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (respond) begin
      prdata <= read_word;
    end
  end

  assign pready = pready_reg && !apb_rst;
  assign write_strobe = psel && penable && pready_reg && write_accept;

  // register writes
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      enable <= 1'b0;
      hash_seed_reg <= SEED_RESET;
      phase_offset_reg <= PHASE_RESET;
      credit_limit_reg <= {NUM_PROC{LIMIT_RESET}};
    end else if (write_strobe) begin
      if (sel_ctrl) begin
        enable <= pwdata[0];
      end
      if (sel_seed) begin
        hash_seed_reg <= pwdata;
      end
      if (sel_phase) begin
        phase_offset_reg <= pwdata[3*NUM_PROC-1:0];
      end
      if (sel_limit) begin
        credit_limit_reg[word[2:0]] <= pwdata[LIMIT_W-1:0];
      end
    end
  end

  // configuration held for the core
  // The core copies this bus without a synchronizer, so it follows the registers only while ENABLE is 0 and the
  // core's synchronized ENABLE, sent back here, also reads 0. An APB reset then cannot change it while the core can
  // still load it, and the copy has no reset for the same reason. It also follows them in the two cycles after an
  // APB reset, whose echo can still be 1: the core sees ENABLE fall within three core cycles of the reset, long
  // before the next pclk edge, and a CTRL write in those cycles would otherwise freeze the copy it had before.
  always_ff @(posedge pclk) begin
    if (!enable && (!enable_echo || !settled)) begin
      hash_seed_held <= hash_seed_reg;
      phase_offset_held <= phase_offset_reg;
      credit_limit_held <= credit_limit_reg;
    end
  end

  // apb handshake requests
  always_ff @(posedge pclk) begin
    if (apb_rst || !ready_sync) begin
      table_clear_req <= 1'b0;
      error_clear_req <= 1'b0;
    end else begin
      if (table_clear_req && table_clear_ack_sync) begin
        table_clear_req <= 1'b0;
      end else if (write_strobe && sel_cmd && pwdata[0]) begin
        table_clear_req <= 1'b1;
      end
      if (error_clear_req && error_clear_ack_sync) begin
        error_clear_req <= 1'b0;
      end else if (write_strobe && sel_cmd && pwdata[1]) begin
        error_clear_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rst || !counter_read) begin
      snapshot_req <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_req <= 1'b0;
    end else if (!snapshot_ack_sync) begin
      snapshot_req <= 1'b1;
    end
  end

  // core ready after first sweep
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sweep_busy_prev <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      sweep_busy_prev <= sweep_busy;
      if (sweep_busy_prev && !sweep_busy) begin
        core_ready <= 1'b1;
      end
    end
  end

  // run state
  logic load;
  logic clearing;

  assign load = run_state == STOPPED && enable_sync && core_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      run_state <= STOPPED;
    end else begin
      case (run_state)
        STOPPED: begin
          if (load) begin
            run_state <= RUNNING;
          end
        end
        RUNNING: begin
          if (!enable_sync) begin
            run_state <= DRAINING;
          end
        end
        DRAINING: begin
          if (quiet && &arr_empty) begin
            run_state <= STOPPED;
          end
        end
        default: begin
          run_state <= STOPPED;
        end
      endcase
    end
  end

  // configuration copy
  // The held configuration is sampled here without a synchronizer. It is
  // steady whenever load can be 1, because it stops following the registers
  // when ENABLE is set and follows them again only after the core's
  // synchronized ENABLE has fallen and been seen back on the APB side.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hash_seed <= SEED_RESET;
      phase_offset <= PHASE_RESET;
      credit_limit <= {NUM_PROC{LIMIT_RESET}};
    end else if (load) begin
      hash_seed <= hash_seed_held;
      phase_offset <= phase_offset_held;
      credit_limit <= credit_limit_held;
    end
  end

  // table clear sequence
  // The first clearing cycle only blocks new grants and lookups, so that
  // operations issued just before it are already queued when quiet and
  // table_idle are sampled.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_state <= CLEAR_IDLE;
      clear_start <= 1'b0;
      table_clear_ack <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      if (!table_clear_req_sync) begin
        table_clear_ack <= 1'b0;
      end
      case (clear_state)
        CLEAR_IDLE: begin
          if (table_clear_req_sync && !table_clear_ack && core_ready) begin
            clear_state <= CLEAR_BLOCK;
          end
        end
        CLEAR_BLOCK: begin
          clear_state <= CLEAR_WAIT;
        end
        CLEAR_WAIT: begin
          if (quiet && table_idle) begin
            clear_state <= CLEAR_SWEEP;
            clear_start <= 1'b1;
          end
        end
        CLEAR_SWEEP: begin
          if (table_cleared) begin
            clear_state <= CLEAR_IDLE;
            table_clear_ack <= table_clear_req_sync;
          end
        end
      endcase
    end
  end

  assign clearing = clear_state != CLEAR_IDLE;

  assign arr_accept = run_state == RUNNING && !sweep_busy && !clearing;
  assign arr_grant_en = (run_state == RUNNING || run_state == DRAINING) && !clearing;
  assign lookup_en = !clearing;

  // error clear
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_clear_ack <= 1'b0;
      error_clear <= 1'b0;
    end else begin
      error_clear <= 1'b0;
      if (!error_clear_req_sync) begin
        error_clear_ack <= 1'b0;
      end else if (!error_clear_ack && core_ready) begin
        error_clear_ack <= 1'b1;
        error_clear <= 1'b1;
      end
    end
  end

  // counter snapshot
  logic capture;

  assign capture = snapshot_req_sync && !snapshot_ack && core_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      snapshot_ack <= 1'b0;
    end else if (!snapshot_req_sync) begin
      snapshot_ack <= 1'b0;
    end else if (capture) begin
      snapshot_ack <= 1'b1;
    end
  end

  logic snapshot_clk;

  rxb_clock_gate u_snapshot_gate (
    .clk    (core_clk),
    .en     (capture),
    .test_en(test_en),
    .gclk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counter_value;
  end

  // status toward apb
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_status <= '0;
    end else begin
      core_status[0] <= run_state == RUNNING;
      core_status[1] <= quiet;
      core_status[2] <= run_state == STOPPED && quiet && &arr_empty;
      core_status[3] <= proto_err_sticky;
      core_status[4] <= order_err_sticky;
      core_status[5] <= clearing;
    end
  end

endmodule
