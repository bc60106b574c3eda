// Frame capture
module capture (
  input  logic        sample_clk,
  input  logic        rst_n,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  input  logic        rx_valid,
  input  logic        request,
  output logic        acknowledge,
  output logic [15:0] grid_index,
  output logic        write_en,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    WRITING,
    CLOSING
  } state_t;

  state_t      state;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_valid;
  logic        request_sync;
  logic [7:0]  sample_number;
  logic [15:0] grid_count;
  logic        write_now;

  // Port registers
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i     <= '0;
      sample_q     <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_i     <= rx_i;
      sample_q     <= rx_q;
      sample_valid <= rx_valid;
    end
  end

  // Frame grid of valid samples
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_number <= '0;
      grid_count    <= '0;
    end else if (sample_valid) begin
      sample_number <= sample_number + 8'd1;
      if (sample_number == 8'd255) begin
        grid_count <= grid_count + 16'd1;
      end
    end
  end

  iqe_sync2 u_request_sync (
    .clk      (sample_clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Capture one whole grid frame when armed
  assign write_now = sample_valid && (((state == ARMED) && (sample_number == 8'd0)) || (state == WRITING));

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      grid_index  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (acknowledge && !request_sync) begin
            acknowledge <= 1'b0;
          end else if (!acknowledge && request_sync) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (write_now) begin
            state      <= WRITING;
            grid_index <= grid_count;
          end
        end
        WRITING: begin
          if (write_now && (sample_number == 8'd255)) begin
            state <= CLOSING;
          end
        end
        default: begin
          state       <= IDLE;
          acknowledge <= 1'b1;
        end
      endcase
    end
  end

  // Capture memory controls, straight from flops to the macro
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en   <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_en <= write_now;
      if (write_now) begin
        write_addr <= sample_number;
        write_data <= {sample_i, sample_q};
      end
    end
  end

endmodule
