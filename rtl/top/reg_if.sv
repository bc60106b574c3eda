// Register interface
module reg_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [3:0]  cfg_enable,
  output logic [3:0]  cfg_hold,
  output logic [3:0]  period_n,
  output logic        solver_enable,
  output logic [31:0] threshold,
  output logic [3:0]  restart,
  input  logic [3:0]  sts_done,
  input  logic [15:0] sts_frames [4],
  input  logic [15:0] sts_grid_span [4],
  input  logic [11:0] sts_max_cycles [4],
  input  logic        solver_busy,
  input  logic [1:0]  solver_serving,
  input  logic [3:0]  taps_valid,
  input  logic [22:0] packet_info [4],
  output logic        readback_req,
  output logic [1:0]  readback_channel,
  output logic [6:0]  readback_pair,
  input  logic        readback_valid,
  input  logic [31:0] snap_pk,
  input  logic [31:0] snap_pm,
  input  logic [31:0] snap_cr,
  input  logic [31:0] snap_ci,
  input  logic [11:0] snap_count,
  output logic        est_use,
  output logic [7:0]  est_addr,
  input  logic [47:0] est_rdata,
  output logic        tap_use,
  output logic [7:0]  tap_addr,
  input  logic [47:0] tap_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4951_4501;
  localparam logic [31:0] CAPABILITY_VALUE = {
    8'd0,
    8'(iqe_pkg::TAPS),
    8'(iqe_pkg::FFT_LOG2),
    4'(iqe_pkg::MULTIPLIERS),
    4'(iqe_pkg::CHANNELS)
  };

  logic        busy;
  logic        start;
  logic        accept;
  logic        request_clk;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        is_stat;
  logic        is_est;
  logic        is_tap;
  logic        stat_read;
  logic        est_read;
  logic        tap_read;
  logic        snap_hit;
  logic        stat_wait;
  logic        est_wait;
  logic        est_done;
  logic        tap_wait;
  logic        tap_done;
  logic        plain_done;
  logic        snap_done;
  logic        finish;
  logic [5:0]  tap_word;
  logic        snap_valid;
  logic [1:0]  snap_channel;
  logic [6:0]  snap_pair;
  logic [31:0] plain_data;
  logic [31:0] snap_item;
  logic [31:0] est_item;
  logic [31:0] tap_item;
  logic [31:0] read_data;
  logic        control_write;
  logic        threshold_write;
  logic        control_clk;
  logic        threshold_clk;
  logic [3:0]  written_n;
  logic        answer_load;
  logic        answer_clk;

  // Round a stored tap to the link format
  function automatic logic [15:0] link_tap(input logic [23:0] value);
    logic [16:0] rounded;
    rounded = {value[23], value[23:8]} + {16'd0, value[7]};
    if (rounded[16] != rounded[15]) begin
      link_tap = rounded[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      link_tap = rounded[15:0];
    end
  endfunction

  // Take a request only when idle, so the master's extra requests are ignored
  assign accept = reg_req & ~busy;

  iqe_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr  <= '0;
      req_wdata <= '0;
    end else if (accept) begin
      req_write <= reg_write;
      req_addr  <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // Decode the address
  assign is_stat = req_addr[11];
  assign is_est  = req_addr[11:9] == 3'b010;
  assign is_tap  = (req_addr[11:6] == 6'b001000) & (req_addr[3:2] != 2'b11);

  assign stat_read  = start & ~req_write & is_stat;
  assign est_read   = start & ~req_write & is_est;
  assign tap_read   = start & ~req_write & is_tap;
  assign plain_done = start & ~(stat_read | est_read | tap_read);

  // Serve items 1 to 3 from the snapshot when it holds the pair
  assign snap_hit  = snap_valid
                   & (req_addr[1:0] != 2'd0)
                   & (snap_channel == req_addr[10:9])
                   & (snap_pair == req_addr[8:2]);
  assign snap_done = (stat_read & snap_hit) | (stat_wait & readback_valid);
  assign finish    = plain_done | snap_done | est_done | tap_done;

  // Sequence the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      start        <= 1'b0;
      readback_req <= 1'b0;
      stat_wait    <= 1'b0;
      est_use      <= 1'b0;
      est_wait     <= 1'b0;
      est_done     <= 1'b0;
      tap_use      <= 1'b0;
      tap_wait     <= 1'b0;
      tap_done     <= 1'b0;
    end else begin
      busy         <= busy ? ~finish : accept;
      start        <= accept;
      readback_req <= stat_read & ~snap_hit;
      if (stat_read & ~snap_hit) begin
        stat_wait <= 1'b1;
      end else if (readback_valid) begin
        stat_wait <= 1'b0;
      end
      est_use  <= est_read;
      est_wait <= est_use;
      est_done <= est_wait;
      tap_use  <= tap_read;
      tap_wait <= tap_use;
      tap_done <= tap_wait;
    end
  end

  // Address the memories from flops
  assign readback_channel = req_addr[10:9];
  assign readback_pair    = req_addr[8:2];
  assign est_addr         = req_addr[8:1];
  assign tap_addr         = {2'b00, tap_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_word <= '0;
    end else begin
      tap_word <= {req_addr[5:4], 3'b000} + {1'b0, req_addr[5:4], 2'b00} + {2'b00, req_addr[3:0]};
    end
  end

  // Tag the snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid   <= 1'b0;
      snap_channel <= '0;
      snap_pair    <= '0;
    end else if (stat_wait & readback_valid) begin
      snap_valid   <= 1'b1;
      snap_channel <= req_addr[10:9];
      snap_pair    <= req_addr[8:2];
    end
  end

  // Select plain register data
  always_comb begin
    plain_data = '0;
    if (!req_write) begin
      if (req_addr[11:4] == 8'h01) begin
        case (req_addr[1:0])
          2'd0: plain_data = {16'd0, sts_frames[req_addr[3:2]]};
          2'd1: plain_data = {16'd0, sts_grid_span[req_addr[3:2]]};
          2'd2: plain_data = {20'd0, sts_max_cycles[req_addr[3:2]]};
          default: plain_data = {
            9'd0,
            packet_info[req_addr[3:2]][22:16],
            6'd0,
            packet_info[req_addr[3:2]][9:0]
          };
        endcase
      end else begin
        case (req_addr)
          12'h000: plain_data = ID_VALUE;
          12'h001: plain_data = CAPABILITY_VALUE;
          12'h002: plain_data = {19'd0, solver_enable, period_n, cfg_hold, cfg_enable};
          12'h003: plain_data = threshold;
          12'h004: plain_data = {
            20'd0,
            solver_serving & {2{solver_busy}},
            1'b0,
            solver_busy,
            taps_valid,
            sts_done
          };
          12'h006: plain_data = {20'd0, snap_count};
          default: plain_data = '0;
        endcase
      end
    end
  end

  // Select window data
  always_comb begin
    case (req_addr[1:0])
      2'd0: snap_item = snap_pk;
      2'd1: snap_item = snap_pm;
      2'd2: snap_item = snap_cr;
      default: snap_item = snap_ci;
    endcase
  end

  assign est_item = req_addr[0]
                  ? {4'd0, est_rdata[11:0], 4'd0, est_rdata[23:12]}
                  : {4'd0, est_rdata[35:24], 4'd0, est_rdata[47:36]};

  assign tap_item = taps_valid[req_addr[5:4]]
                  ? {link_tap(tap_rdata[47:24]), link_tap(tap_rdata[23:0])}
                  : '0;

  assign read_data = ({32{plain_done}} & plain_data)
                   | ({32{snap_done}} & snap_item)
                   | ({32{est_done}} & est_item)
                   | ({32{tap_done}} & tap_item);

  // Answer from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= finish;
    end
  end

  // Clock the read data at an answer and at the edge after it, which clears them. At every
  // other edge the data are already zero and would load zero.
  assign answer_load = finish | reg_ack;

  iqe_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

  // Pulse the restarts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '0;
    end else if (start & req_write & (req_addr == 12'h005)) begin
      restart <= req_wdata[3:0];
    end else begin
      restart <= '0;
    end
  end

  // Store CONTROL with n clamped to 2..10
  assign control_write   = start & req_write & (req_addr == 12'h002);
  assign threshold_write = start & req_write & (req_addr == 12'h003);

  always_comb begin
    if (req_wdata[11:8] < 4'd2) begin
      written_n = 4'd2;
    end else if (req_wdata[11:8] > 4'd10) begin
      written_n = 4'd10;
    end else begin
      written_n = req_wdata[11:8];
    end
  end

  iqe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable    <= 4'hF;
      cfg_hold      <= 4'h0;
      period_n      <= 4'd4;
      solver_enable <= 1'b1;
    end else if (control_write) begin
      cfg_enable    <= req_wdata[3:0];
      cfg_hold      <= req_wdata[7:4];
      period_n      <= written_n;
      solver_enable <= req_wdata[12];
    end
  end

  // Store THRESHOLD
  iqe_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_write),
    .test_enable (test_enable),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 32'h0000_0100;
    end else if (threshold_write) begin
      threshold <= req_wdata;
    end
  end

endmodule
