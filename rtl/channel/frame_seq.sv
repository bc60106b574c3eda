// Frame sequencer
module frame_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        test_enable,
  input  logic        cfg_enable,
  input  logic        cfg_hold,
  input  logic        cfg_restart,
  input  logic [3:0]  cfg_period,
  output logic        request,
  input  logic        acknowledge,
  input  logic [15:0] grid_index,
  output logic        capture_read,
  output logic [7:0]  capture_addr,
  output logic        fft_start,
  input  logic        fft_done,
  input  logic        stat_busy,
  output logic        accumulate_window,
  output logic        accumulate_start,
  output logic        clear_pass,
  output logic        halve_pass,
  output logic [3:0]  shift,
  input  logic        accumulate_done,
  output logic [11:0] count,
  output logic        sts_done,
  output logic [15:0] sts_frames,
  output logic [15:0] sts_grid_span,
  output logic [11:0] sts_max_cycles
);

  // The last loaded word is written five cycles after the last capture read,
  // and the transform must not read a bank before that
  localparam int DRAIN_CYCLES = 3;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DRAIN,
    TRANSFORM,
    ACCUMULATE_WAIT,
    ACCUMULATE
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic [8:0]  load_count;
  logic [3:0]  period;
  logic [3:0]  period_next;
  logic        restart_pending;
  logic        period_done;
  logic        start_frame;
  logic        load_start;
  logic        load_phase;
  logic        load_clk;
  logic        grid_clk;
  logic        abandon;
  logic [15:0] frame_grid;
  logic [15:0] first_grid;
  logic        first_seen;
  logic [11:0] frame_cycles;
  logic        status_clk;

  iqe_sync2 u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign period_done = (count >> period) != 12'd0;
  assign start_frame = acknowledge_sync & cfg_enable & ~(cfg_hold & period_done);

  // Abandon a load when the acknowledge falls, which before the transform only a
  // sample reset can cause. This keeps the asynchronous reset away from the state.
  assign abandon = ~acknowledge_sync;

  // Phases of a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      capture_read <= 1'b0;
      fft_start    <= 1'b0;
    end else begin
      fft_start    <= 1'b0;
      capture_read <= 1'b0;
      case (state)
        IDLE: begin
          if (start_frame) begin
            state        <= LOAD;
            capture_read <= 1'b1;
          end
        end
        LOAD: begin
          if (abandon) begin
            state <= IDLE;
          end else if (load_count == 9'd256) begin
            state <= DRAIN;
          end else begin
            capture_read <= 1'b1;
          end
        end
        DRAIN: begin
          if (abandon) begin
            state <= IDLE;
          end else if (load_count == 9'(DRAIN_CYCLES - 1)) begin
            state     <= TRANSFORM;
            fft_start <= 1'b1;
          end
        end
        TRANSFORM: begin
          if (fft_done) begin
            state <= ACCUMULATE_WAIT;
          end
        end
        ACCUMULATE_WAIT: begin
          if (!stat_busy) begin
            state <= ACCUMULATE;
          end
        end
        default: begin
          if (accumulate_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Gate the load counter and capture address outside the load
  assign load_start = (state == IDLE) && start_frame;
  assign load_phase = load_start || (state == LOAD) || (state == DRAIN);

  iqe_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_phase),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count   <= '0;
      capture_addr <= '0;
    end else if (load_start) begin
      capture_addr <= '0;
      load_count   <= 9'd1;
    end else if ((state == LOAD) && !abandon) begin
      if (load_count == 9'd256) begin
        load_count <= '0;
      end else begin
        capture_addr <= {load_count[0], load_count[7:1]};
        load_count   <= load_count + 9'd1;
      end
    end else if (state == DRAIN) begin
      load_count <= load_count + 9'd1;
    end
  end

  // Gate the frame's grid index, taken once a frame
  iqe_clock_gate u_grid_gate (
    .clk         (clk),
    .enable      (load_start),
    .test_enable (test_enable),
    .gated_clk   (grid_clk)
  );

  always_ff @(posedge grid_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_grid <= '0;
    end else if (load_start) begin
      frame_grid <= grid_index;
    end
  end

  assign accumulate_window = (state == ACCUMULATE_WAIT) || (state == ACCUMULATE);
  assign accumulate_start = (state == ACCUMULATE_WAIT) && !stat_busy;

  // Frame handshake, dropped right after the last capture read
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
    end else if ((state == LOAD) && (load_count == 9'd256)) begin
      request <= 1'b0;
    end else if (!acknowledge_sync && cfg_enable) begin
      request <= 1'b1;
    end
  end

  // Pass kind, chosen when the accumulate phase starts
  assign period_next = (cfg_period < 4'd2) ? 4'd2 : ((cfg_period > 4'd10) ? 4'd10 : cfg_period);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
      clear_pass      <= 1'b0;
      halve_pass      <= 1'b0;
      period          <= 4'd4;
    end else begin
      if (cfg_restart) begin
        restart_pending <= 1'b1;
      end else if (accumulate_start) begin
        restart_pending <= 1'b0;
      end
      if (accumulate_start) begin
        clear_pass <= restart_pending;
        halve_pass <= !restart_pending && (count == (12'd2 << period));
        if (restart_pending) begin
          period <= period_next;
        end
      end
    end
  end

  assign shift = period - 4'd1;

  // Frame length from the first capture read to the last accumulator write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycles <= '0;
    end else if ((state == IDLE) && start_frame) begin
      frame_cycles <= 12'd1;
    end else if (frame_cycles != 12'd4095) begin
      frame_cycles <= frame_cycles + 12'd1;
    end
  end

  // Gate the status registers, which change once a frame
  iqe_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (accumulate_done),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      count          <= '0;
      sts_frames     <= '0;
      sts_grid_span  <= '0;
      sts_max_cycles <= '0;
      first_grid     <= '0;
      first_seen     <= 1'b0;
    end else if (accumulate_done) begin
      if (clear_pass) begin
        count <= 12'd1;
      end else if (halve_pass) begin
        count <= (12'd1 << period) + 12'd1;
      end else begin
        count <= count + 12'd1;
      end
      sts_frames <= sts_frames + 16'd1;
      first_seen <= 1'b1;
      if (first_seen) begin
        sts_grid_span <= frame_grid - first_grid;
      end else begin
        first_grid <= frame_grid;
      end
      if (frame_cycles > sts_max_cycles) begin
        sts_max_cycles <= frame_cycles;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_done <= 1'b0;
    end else begin
      sts_done <= period_done;
    end
  end

endmodule
