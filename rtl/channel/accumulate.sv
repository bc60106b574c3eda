// Mirror pair accumulator
module accumulate #(
  parameter int MULTIPLIERS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         start,
  input  logic                         clear_pass,
  input  logic                         halve_pass,
  input  logic [3:0]                   shift,
  output logic                         done,
  output logic                         bin_read,
  output logic [6:0]                   bin_pair,
  input  logic                         bin_k_valid,
  input  logic [31:0]                  bin_k,
  input  logic                         bin_m_valid,
  input  logic [31:0]                  bin_m,
  output logic                         mult_valid,
  output logic [MULTIPLIERS-1:0][15:0] mult_a,
  output logic [MULTIPLIERS-1:0][15:0] mult_b,
  input  logic [MULTIPLIERS-1:0][31:0] product,
  input  logic                         stat_read,
  input  logic [7:0]                   stat_addr,
  output logic                         accum_enable,
  output logic                         accum_write,
  output logic [7:0]                   accum_addr,
  output logic [63:0]                  accum_write_data,
  input  logic [63:0]                  accum_read_data
);

  localparam int UNITS = MULTIPLIERS / 2;
  localparam int PK = 0;
  localparam int PM = 1;
  localparam int CR = 2;
  localparam int CI = 3;

  logic                        pass_clk;
  logic                        write_data_clk;
  logic                        address_load;
  logic                        address_clk;
  logic                        active;
  logic [7:0]                  slot;
  logic [1:0]                  phase;
  logic                        last_cycle;
  logic                        read_slot;
  logic                        write_slot;
  logic                        read0;
  logic                        read1;
  logic                        write0;
  logic                        write1;
  logic [6:0]                  read_pair;
  logic [6:0]                  write_pair;
  logic signed [15:0]          ak;
  logic signed [15:0]          bk;
  logic signed [15:0]          am;
  logic signed [15:0]          bm;
  logic                        beat_issue;
  logic [UNITS-1:0][1:0]       beat_kind;
  logic [1:0]                  tag_valid;
  logic [1:0][UNITS-1:0][1:0]  tag_kind;
  logic [3:0][31:0]            scaled;
  logic [UNITS-1:0][33:0]      combined;
  logic [UNITS-1:0][33:0]      rounded;
  logic [63:0]                 hold0;
  logic [63:0]                 hold1;
  logic [63:0]                 sum_base;
  logic [1:0][31:0]            sum_q;
  logic [1:0][31:0]            sum;

  function automatic logic [31:0] update(input logic [31:0] total, input logic [31:0] q,
                                         input logic clear, input logic halve);
    logic signed [33:0] base;
    logic signed [33:0] result;
    if (clear) begin
      base = '0;
    end else if (halve) begin
      base = 34'(signed'(total)) >>> 1;
    end else begin
      base = 34'(signed'(total));
    end
    result = base + 34'(signed'(q)) + 34'(halve & total[0]);
    if (result > 34'sd2147483647) begin
      update = 32'h7fff_ffff;
    end else if (result < -34'sd2147483648) begin
      update = 32'h8000_0000;
    end else begin
      update = result[31:0];
    end
  endfunction

  // Pass timing: slot s reads the bins of pair s, reads the sums of pair s - 1
  // and writes the sums of pair s - 2, four cycles a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot   <= '0;
      phase  <= '0;
      done   <= 1'b0;
    end else begin
      done <= active & last_cycle;
      if (start) begin
        active <= 1'b1;
        slot   <= '0;
        phase  <= '0;
      end else if (active) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          slot <= slot + 8'd1;
        end
        if (last_cycle) begin
          active <= 1'b0;
        end
      end
    end
  end

  assign last_cycle = (slot == 8'd129) && (phase == 2'd3);
  assign read_slot = active && (slot >= 8'd1) && (slot <= 8'd128);
  assign write_slot = active && (slot >= 8'd2);
  assign read_pair = 7'(slot - 8'd1);
  assign write_pair = 7'(slot - 8'd2);
  assign read0 = read_slot && (phase == 2'd0);
  assign read1 = read_slot && (phase == 2'd1);
  assign write0 = write_slot && (phase == 2'd2);
  assign write1 = write_slot && (phase == 2'd3);

  assign bin_read = active && (slot <= 8'd127) && (phase == 2'd0);
  assign bin_pair = slot[6:0];

  // Gate the pass registers between passes
  iqe_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      ak <= '0;
      bk <= '0;
      am <= '0;
      bm <= '0;
    end else begin
      if (bin_k_valid) begin
        ak <= bin_k[31:16];
        bk <= bin_k[15:0];
      end
      if (bin_m_valid) begin
        am <= bin_m[31:16];
        bm <= bin_m[15:0];
      end
    end
  end

  // Issue the eight products of a pair
  always_comb begin
    mult_a = '0;
    mult_b = '0;
    beat_kind = '0;
    if (MULTIPLIERS == 2) begin
      beat_issue = read_slot;
      beat_kind[0] = phase;
      case (phase)
        2'd0: begin
          mult_a[0] = ak;
          mult_b[0] = ak;
          mult_a[1] = bk;
          mult_b[1] = bk;
        end
        2'd1: begin
          mult_a[0] = am;
          mult_b[0] = am;
          mult_a[1] = bm;
          mult_b[1] = bm;
        end
        2'd2: begin
          mult_a[0] = ak;
          mult_b[0] = am;
          mult_a[1] = bk;
          mult_b[1] = bm;
        end
        default: begin
          mult_a[0] = ak;
          mult_b[0] = bm;
          mult_a[1] = bk;
          mult_b[1] = am;
        end
      endcase
    end else begin
      beat_issue = read_slot && ((phase == 2'd1) || (phase == 2'd2));
      if (phase == 2'd1) begin
        beat_kind[0] = 2'(PK);
        beat_kind[UNITS-1] = 2'(PM);
        mult_a[0] = ak;
        mult_b[0] = ak;
        mult_a[1] = bk;
        mult_b[1] = bk;
        mult_a[MULTIPLIERS-2] = am;
        mult_b[MULTIPLIERS-2] = am;
        mult_a[MULTIPLIERS-1] = bm;
        mult_b[MULTIPLIERS-1] = bm;
      end else begin
        beat_kind[0] = 2'(CR);
        beat_kind[UNITS-1] = 2'(CI);
        mult_a[0] = ak;
        mult_b[0] = am;
        mult_a[1] = bk;
        mult_b[1] = bm;
        mult_a[MULTIPLIERS-2] = ak;
        mult_b[MULTIPLIERS-2] = bm;
        mult_a[MULTIPLIERS-1] = bk;
        mult_b[MULTIPLIERS-1] = am;
      end
    end
  end

  assign mult_valid = beat_issue;

  // Follow each beat to its products
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_kind  <= '0;
    end else begin
      tag_valid <= {tag_valid[0], beat_issue};
      tag_kind  <= {tag_kind[0], beat_kind};
    end
  end

  // Scale each product sum by 2^(n-1) with rounding
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (tag_kind[1][unit] == 2'(CR)) begin
        combined[unit] = 34'(signed'(product[2*unit])) - 34'(signed'(product[2*unit+1]));
      end else begin
        combined[unit] = 34'(signed'(product[2*unit])) + 34'(signed'(product[2*unit+1]));
      end
      rounded[unit] = 34'(signed'(combined[unit] + (34'd1 << (shift - 4'd1))) >>> shift);
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= '0;
    end else if (tag_valid[1]) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        scaled[tag_kind[1][unit]] <= rounded[unit][31:0];
      end
    end
  end

  // Hold the sums read until their write slot
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold0 <= '0;
      hold1 <= '0;
    end else begin
      if (read_slot && (phase == 2'd3)) begin
        hold0 <= accum_read_data;
      end
      if (write_slot && (phase == 2'd0)) begin
        hold1 <= accum_read_data;
      end
    end
  end

  // Add and saturate, from the held read data to the write register in one cycle
  assign sum_base = write1 ? hold1 : hold0;
  assign sum_q[1] = write1 ? scaled[CR] : scaled[PK];
  assign sum_q[0] = write1 ? scaled[CI] : scaled[PM];
  assign sum[1] = update(sum_base[63:32], sum_q[1], clear_pass, halve_pass);
  assign sum[0] = update(sum_base[31:0], sum_q[0], clear_pass, halve_pass);

  // Accumulator memory controls, straight from flops to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_enable <= 1'b0;
      accum_write  <= 1'b0;
    end else begin
      accum_enable <= 1'b0;
      accum_write  <= 1'b0;
      if (write0 || write1) begin
        accum_enable <= 1'b1;
        accum_write  <= 1'b1;
      end else if (read0 || read1) begin
        accum_enable <= 1'b1;
      end else if (stat_read) begin
        accum_enable <= 1'b1;
      end
    end
  end

  // Gate the address outside accesses
  assign address_load = write0 | write1 | read0 | read1 | stat_read;

  iqe_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_addr <= '0;
    end else begin
      if (write0 || write1) begin
        accum_addr <= {write_pair, write1};
      end else if (read0 || read1) begin
        accum_addr <= {read_pair, read1};
      end else if (stat_read) begin
        accum_addr <= stat_addr;
      end
    end
  end

  // Gate the write data outside writes
  iqe_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write0 | write1),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_write_data <= '0;
    end else if (write0 || write1) begin
      accum_write_data <= {sum[1], sum[0]};
    end
  end

endmodule
